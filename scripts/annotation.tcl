# Parasitic annotation

# Nets with two or more pins that the read parasitics leave without a value, and how many such nets there
# are in all. The report must read, or the caller's fail proc stops the run.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read report_parasitic_annotation"
  }
  set bare {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
  }
  set missing {}
  set loaded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [concat [lmap term [$net getITerms] {$term getName}] [lmap term [$net getBTerms] {$term getName}]]
    if {[llength $pins] < 2} continue
    incr loaded
    foreach pin $pins {
      if {[dict exists $bare [string map {\\ {}} $pin]]} { lappend missing [$net getName]; break }
    }
  }
  return [list $missing $loaded]
}
