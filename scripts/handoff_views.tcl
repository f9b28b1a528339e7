# Hand-off views

# Each session runs one step: database, then corner for each corner, then for each grade liberty for each corner
# and mode for each mode.
set step $::env(HANDOFF_STEP)
set folder $::env(HANDOFF_DIR)
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "extract"}]
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set design valemount_des
set copy $folder/$design.odb
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

proc fail {message} {
  puts "handoff_views: FAIL $message"
  exit 1
}

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}

proc annotate {file} {
  read_parasitics $file
  source [file join [file dirname [info script]] annotation.tcl]
  lassign [unannotated_nets] missing loaded
  if {[llength $missing] > 0} {
    fail "[llength $missing] of $loaded loaded nets lack parasitics: [lrange $missing 0 9]"
  }
  puts "handoff_views: all $loaded loaded nets annotated"
}

proc load_corner {corner database} {
  global cells kit
  if {![file exists $database]} {
    fail "$database is missing"
  }
  read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
  read_db $database
}

if {$step eq "database"} {
  set database $::env(HANDOFF_DB)
  if {![file exists $database]} {
    fail "$database is missing"
  }
  puts "handoff_views: database from $database"
  read_db $database
  set block [ord::get_db_block]

  # check for routing
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
  }
  puts "handoff_views: $routed routed signal nets"
  if {$routed == 0 && $parasitics eq "extract"} {
    fail "$database has no routed signal net to extract"
  }

  # Rename every net that has the name of an instance. A SPEF reader takes the node NAME:N for pin N of the instance
  # NAME, so such a net would lose its wire parasitics. The trunk stages name their output nets after themselves.
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
  }
  puts "handoff_views: $renamed nets renamed from their driver's instance name to NAME_net"
  write_db $copy

  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  # Give each obstruction the L outline. write_abstract_lef blocks the whole bounding box on every layer, notch
  # included, and the kit's LEF has no OVERLAP layer, so the outline is carried by the obstructions alone.
  set scale [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend outline [format %g [expr {double([$point getX]) / $scale}]] [format %g [expr {double([$point getY]) / $scale}]]
  }
  set box [$block getDieArea]
  set whole [format {RECT +%g +%g +%g +%g ;} [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
  set text [read [set channel [open $folder/$design.lef]]]
  close $channel
  set start [string first "\n  OBS" $text]
  set replaced [regsub -all -line "^(\\s*)$whole\$" [string range $text $start end] "\\1POLYGON $outline ;" obstructions]
  if {[llength $outline] < 8 || $start < 0 || $replaced == 0} {
    fail "the abstract has no whole-box obstruction to replace by the outline ($outline)"
  }
  set channel [open $folder/$design.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
  puts "handoff_views: $replaced obstruction layers take the outline $outline"

  # write the netlists, without the cells that have only supply pins (taps, fill, decap) in the plain one
  set supply_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set kinds [lsort -unique [lmap term [$master getMTerms] {$term getSigType}]]
      if {[llength [lsearch -all -inline -not -regexp $kinds {^(POWER|GROUND)$}]] == 0} {
        lappend supply_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $supply_only $folder/$design.v
  write_verilog -include_pwr_gnd $folder/$design.pg.v
  puts "handoff_views: wrote $design.odb, $design.lef, $design.v and $design.pg.v"
  exit 0
}

set corner $::env(HANDOFF_CORNER)
set spef $folder/${design}_$corner.spef
if {![dict exists {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]} {
  fail "unknown corner $corner"
}

# The grade's steps name their views and constraints from the environment.
if {$step in {liberty mode}} {
  foreach variable {HANDOFF_VIEW HANDOFF_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$variable is not set for the $step step"
    }
  }
  set view $::env(HANDOFF_VIEW)
  set sdc $::env(HANDOFF_SDC)
  if {![file exists $sdc]} {
    fail "$sdc is missing"
  }
}

if {$step eq "mode"} {
  set mode $::env(HANDOFF_MODE)
  puts "handoff_views: $mode SDC of $view from $sdc at $corner"
  load_corner $corner $copy
  if {![file exists $spef]} {
    fail "$spef is missing, so the port delays cannot be placed on the clock arrivals"
  }
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${view}_$mode.sdc
  puts "handoff_views: wrote ${view}_$mode.sdc"
  exit 0
}

if {$step eq "corner"} {
  puts "handoff_views: corner $corner, parasitics $parasitics"
  load_corner $corner $copy

  # extract the corner's parasitics
  if {$parasitics eq "extract"} {
    # Set the cut resistances from the kit's nominal LEF. The rules hold none, and the database's LEF has none either,
    # so the vias would count as shorts. Sign-off takes the same values at every corner.
    set technology [ord::get_db_tech]
    set channel [open $cells/techlef/sky130_fd_sc_hd__nom.tlef]
    set cuts {}
    set name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut 0
      } elseif {$name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
      } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [$technology findLayer $name]
        if {$layer ne "NULL"} {
          $layer setResistance $ohms
          lappend cuts "$name $ohms"
        }
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
        set name ""
      }
    }
    close $channel
    if {[llength $cuts] == 0} {
      fail "no cut resistance found in the kit's nominal LEF"
    }
    puts "handoff_views: cut resistances (ohm) [join $cuts {, }]"

    set rules [glob -nocomplain $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner].calibre]
    if {[llength $rules] != 1} {
      fail "no RC rules for $corner"
    }
    puts "handoff_views: rules [file tail $rules]"
    set extraction [list {define_process_corner -ext_model_index 0 X} {extract_parasitics -ext_model_file RULES}]
    foreach command $extraction {
      {*}[string map [list RULES $rules] $command]
    }
    write_spef $spef.raw
    set provenance [list "Extraction: OpenRCX, rules $rules" "Rules sha256: [lindex [exec sha256sum $rules] 0]" \
      "Cut resistances (ohm): [join $cuts { }]" "Commands: [join $extraction {; }]"]
  } elseif {$parasitics eq "global_routing" || $parasitics eq "placement"} {
    # Early views only: the parasitics are estimates from the platform's layer RC.
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -$parasitics -spef_file $spef.raw
    set provenance [list "Estimate: estimate_parasitics -$parasitics with the platform's layer RC, not for sign-off"]
  } else {
    fail "HANDOFF_PARASITICS must be extract, global_routing or placement, not $parasitics"
  }

  # Name the divider '|' in the SPEF. The layout is flat, so a slash inside an instance name would otherwise be read
  # as a level of hierarchy.
  set text [read [set channel [open $spef.raw]]]
  close $channel
  file delete $spef.raw
  set nets [regexp -all -line {^\*D_NET } $text]
  if {$nets == 0 || ![regexp -line {^\*C_UNIT 1 PF} $text]} {
    fail "the SPEF holds no net or no capacitance unit"
  }
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text

  # note in the header how the parasitics were made
  set divider [string first "\n*DIVIDER " $text]
  if {$divider < 0} {
    fail "the SPEF has no *DIVIDER line"
  }
  set comments [join [lmap line $provenance {string cat "// " $line}] "\n"]
  set text [string replace $text $divider $divider "\n$comments\n"]
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff_views: wrote [file tail $spef], $nets nets"
  foreach line $provenance {
    puts "handoff_views:   $line"
  }

  # check that every loaded net has its parasitics
  annotate $spef
  exit 0
}

if {$step ne "liberty"} {
  fail "HANDOFF_STEP must be database, corner, liberty or mode, not $step"
}
puts "handoff_views: timing model $view at $corner from $sdc"
load_corner $corner $copy
if {![file exists $spef]} {
  fail "$spef is missing"
}

# read the parasitics ahead of the SDC, whose port delays follow the propagated clocks
annotate $spef

# Drop the port drivers and loads in this session. write_timing_model counts the port driving cells into its
# arcs, so a top would count its own drivers twice. It also anchors each output table at the net's own wire
# and gives that wire as the pin's capacitance, so a set_load would count twice as well.
foreach command {set_driving_cell set_load} {
  proc ::sta::$command {args} {}
  proc ::$command {args} {}
}

# Read the port delays at the ideal clock edges (no ::clock_tree_built). The model replaces them all, and only
# delays without a reference pin can be unset for the margins below.
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "handoff_views: %s read without port drivers or loads, core_clk %.3f ns" $sdc \
  [get_property [get_clocks core_clk] period]]

# write the timing model
set model $folder/${view}_$corner.lib
write_timing_model -library_name ${view}_$corner -cell_name $design $model.raw

# Write the flat timing's derated margins into the setup and hold arcs. write_timing_model leaves out
# set_timing_derate, and a top's derates reach only the model's delay arcs, which keep the values as written.
# A margin is the data delay from the port at 0 ns, less the capture clock's latency, plus the library check
# (reversed for hold), as write_timing_model computes it.
set lines [split [read [set channel [open $model.raw]]] "\n"]
close $channel
set wanted {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    dict set wanted [list $pin $related $check $edge $transition] {}
  }
}
foreach port [all_inputs -no_clocks] {
  foreach clock [all_clocks] {
    catch {unset_input_delay -clock $clock $port}
  }
}
set margins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [lsort -unique [lmap key [dict keys $wanted] {
    if {[lindex $key 1] ne $name} continue
    lindex $key 0
  }]]
  if {[llength $ports] == 0} continue
  set_input_delay 0 -clock $clock [get_ports $ports]
  foreach key [dict keys $wanted] {
    lassign $key port related check edge transition
    if {$related ne $name} continue
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set to [expr {$edge eq "rising" ? "-rise_to" : "-fall_to"}]
    set worst ""
    foreach end [find_timing_paths -${transition}_from [get_ports $port] $to $clock -path_delay $side \
        -group_path_count 50 -endpoint_path_count 1] {
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [expr {$side eq "max" ? $arrival - $latency + [$end margin] : $latency + [$end margin] - $arrival}]
      if {$worst eq "" || $margin > $worst} {
        set worst $margin
      }
    }
    if {$worst eq ""} {
      fail "no flat path for the model's $check arc from $port ($transition) to $name ($edge)"
    }
    dict set margins $key [sta::time_sta_ui $worst]
  }
  unset_input_delay -clock $clock [get_ports $ports]
}

# replace the values
set text {}
set largest 0.0
set replaced 0
set transition ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
  } elseif {$transition ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent written]} {
    set value [dict get $margins [list $pin $related $check $edge $transition]]
    set largest [expr {max($largest, abs($value - $written))}]
    set line [format {%svalues("%.5f");} $indent $value]
    set transition ""
    incr replaced
  }
  lappend text $line
}
if {$replaced != [dict size $wanted]} {
  fail "$replaced setup and hold values replaced, for [dict size $wanted] arcs"
}
set channel [open $model w]
puts -nonewline $channel [join $text "\n"]
close $channel
file delete $model.raw
puts [format "handoff_views: wrote %s, %d setup and hold values derated (up to %.3f ns from write_timing_model's)" \
  [file tail $model] $replaced $largest]
