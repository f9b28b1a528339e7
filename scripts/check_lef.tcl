# Abstract against the routed database

set database $::env(CHECK_DB)
set abstract $::env(CHECK_LEF)
set design valemount_des
set failures 0

proc note {message} {
  puts "check_lef: $message"
}

proc miss {message} {
  global failures
  incr failures
  puts "check_lef: MISS $message"
}

proc stop {message} {
  puts "check_lef: FAIL $message"
  exit 1
}

# Ray casting on a rectilinear polygon, for points that lie on no edge.
proc inside {points x y} {
  set count [llength $points]
  set in 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x1 > $x && $y > min($y1, $y2) && $y < max($y1, $y2)} {
      set in [expr {!$in}]
    }
  }
  return $in
}

proc overlaps {box cell} {
  lassign $box x1 y1 x2 y2
  lassign $cell u1 v1 u2 v2
  expr {min($x2, $u2) > max($x1, $u1) && min($y2, $v2) > max($y1, $v1)}
}

# Name the outline edge that a pin shape touches, by the side that it faces and its position.
proc edge_of {points box} {
  lassign $box x1 y1 x2 y2
  set count [llength $points]
  set found {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] u1 v1
    lassign [lindex $points [expr {($i + 1) % $count}]] u2 v2
    if {$u1 == $u2 && ($x1 == $u1 || $x2 == $u1) && $y1 >= min($v1, $v2) && $y2 <= max($v1, $v2)} {
      set side [expr {[inside $points [expr {$u1 - 0.5}] [expr {($y1 + $y2) / 2.0}]] ? "right" : "left"}]
      lappend found "$side edge at x = [microns $u1] um"
    } elseif {$v1 == $v2 && ($y1 == $v1 || $y2 == $v1) && $x1 >= min($u1, $u2) && $x2 <= max($u1, $u2)} {
      set side [expr {[inside $points [expr {($x1 + $x2) / 2.0}] [expr {$v1 - 0.5}]] ? "top" : "bottom"}]
      lappend found "$side edge at y = [microns $v1] um"
    }
  }
  if {[llength $found] == 0} {
    return interior
  }
  return [join [lsort -unique $found] " and "]
}

proc normal {points} {
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set first [lsearch -exact $points [lindex [lsort -index 0 -integer [lsort -index 1 -integer $points]] 0]]
  set points [concat [lrange $points $first end] [lrange $points 0 [expr {$first - 1}]]]
  # Start both on their lowest, leftmost corner and run them the same way round.
  if {[lindex $points 1 0] != [lindex $points 0 0]} {
    set points [concat [lrange $points 0 0] [lreverse [lrange $points 1 end]]]
  }
  return $points
}

proc box_list {boxes dx dy} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }]
}

proc corners_of {polygon} {
  set points [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend list [list [$point getX] [$point getY]]
  }
  return $list
}

proc microns {value} {
  global scale
  format %g [expr {double($value) / $scale}]
}

# read the routed database
if {![file exists $database]} {
  stop "$database is missing"
}
if {![file exists $abstract]} {
  stop "$abstract is missing"
}
note "database $database"
read_db $database
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [corners_of [$block getDieAreaPolygon]]
if {[lindex $die 0] eq [lindex $die end]} {
  set die [lrange $die 0 end-1]
}
set box [$block getDieArea]
set left [$box xMin]
set bottom [$box yMin]
note "die outline [join [lmap point $die {join [lmap value $point {microns $value}] ,}] { }] um, [llength $die] corners"

# read the abstract back
note "abstract $abstract"
if {[catch {read_lef -library $abstract} message]} {
  stop "the abstract does not read: $message"
}
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[file rootname [file tail $abstract]] eq [$library getName]} {
    set master [$library findMaster $design]
  }
}
if {$master eq "" || $master eq "NULL"} {
  stop "the abstract holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  miss "the macro's class is [$master getType], not BLOCK"
}
set size [list [$master getWidth] [$master getHeight]]
set extent [list [$box dx] [$box dy]]
if {$size ne $extent} {
  miss "the macro's size [join [lmap value $size {microns $value}] x] um differs from the die's [join [lmap value $extent {microns $value}] x] um"
}
note "macro $design, class [$master getType], size [join [lmap value $size {microns $value}] { by }] um"

# compare each outline polygon with the die, with the die's lower left corner as the origin
set want [normal [lmap point $die {list [expr {[lindex $point 0] - $left}] [expr {[lindex $point 1] - $bottom}]}]]
set outlined {}
foreach polygon [$master getPolygonObstructions] {
  set layer [[$polygon getTechLayer] getName]
  set points [normal [corners_of [$polygon getPolygon]]]
  if {$points ne $want} {
    miss "the $layer outline [join [lmap point $points {join [lmap value $point {microns $value}] ,}] { }] is not the die's"
  } else {
    lappend outlined $layer
  }
}
set routing [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
foreach layer $routing {
  if {$layer ni $outlined} {
    miss "no obstruction on $layer takes the die's outline"
  }
}
note "outline equals the die on [llength $outlined] layers: [join $outlined {, }]"

# cut the bounding box into the cells of the outline's grid, and keep those outside the outline
set xs [lsort -integer -unique [lmap point $want {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $want {lindex $point 1}]]
set notch {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    lassign $cell x1 y1 x2 y2
    if {![inside $want [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
      lappend notch $cell
    }
  }
}
if {[llength $notch] == 0} {
  miss "the die outline has no notch"
}
foreach cell $notch {
  note "notch [join [lmap value $cell {microns $value}] { }] um"
}

# look for obstructions and pin shapes in the notch
set shapes {}
foreach shape [$master getObstructions] {
  lappend shapes [list "obstruction on [[$shape getTechLayer] getName]" $shape]
}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      lappend shapes [list "pin [$term getName] on [[$shape getTechLayer] getName]" $shape]
    }
  }
}
set layers {}
set inside_notch 0
foreach entry $shapes {
  lassign $entry what shape
  set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  dict set layers [[$shape getTechLayer] getName] 1
  foreach cell $notch {
    if {[overlaps $corners $cell]} {
      incr inside_notch
      miss "$what at [join [lmap value $corners {microns $value}] { }] um lies in the notch"
      break
    }
  }
}
note "[llength $shapes] shapes on [dict size $layers] layers, $inside_notch in the notch"

# compare every pin with the database's
set terms {}
foreach term [$master getMTerms] {
  dict set terms [$term getName] $term
}
set matched 0
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $terms $name]} {
    miss "pin $name of the database is not in the abstract"
    continue
  }
  set term [dict get $terms $name]
  dict unset terms $name
  set placed {}
  foreach pin [$bterm getBPins] {
    lappend placed {*}[$pin getBoxes]
  }
  set drawn {}
  foreach pin [$term getMPins] {
    lappend drawn {*}[$pin getGeometry]
  }
  set expected [box_list $placed [expr {-$left}] [expr {-$bottom}]]
  set found [box_list $drawn 0 0]
  set expected_edges [lsort -unique [lmap shape $expected {edge_of $want [lrange $shape 1 end]}]]
  set found_edges [lsort -unique [lmap shape $found {edge_of $want [lrange $shape 1 end]}]]
  set expected_layers [lsort -unique [lmap shape $expected {lindex $shape 0}]]
  set found_layers [lsort -unique [lmap shape $found {lindex $shape 0}]]
  if {[$bterm getIoType] ne [$term getIoType]} {
    miss "pin $name is [$term getIoType] in the abstract and [$bterm getIoType] in the database"
  } elseif {$found_layers ne $expected_layers} {
    miss "pin $name is on $found_layers in the abstract and on $expected_layers in the database"
  } elseif {$found_edges ne $expected_edges} {
    miss "pin $name is on the [join $found_edges {, }] in the abstract and on the [join $expected_edges {, }] in the database"
  } elseif {$found ne $expected} {
    set first [lindex $found 0]
    set want_first [lindex $expected 0]
    miss "pin $name has [llength $found] shape(s) from [lindex $first 0] [join [lmap value [lrange $first 1 end] {microns $value}] { }] um\
      in the abstract and [llength $expected] from [lindex $want_first 0] [join [lmap value [lrange $want_first 1 end] {microns $value}] { }] um in the database"
  } else {
    incr matched
    foreach edge $expected_edges {
      dict incr sides $edge
    }
  }
}
dict for {name term} $terms {
  miss "pin $name of the abstract is not in the database"
}
note "[llength [$block getBTerms]] pins in the database, [llength [$master getMTerms]] in the abstract, $matched alike in name, direction, layer, edge and shapes"
dict for {edge count} $sides {
  if {$edge eq "interior"} {
    note "  $count pins in the interior (supply straps)"
  } else {
    note "  $count pins on the $edge"
  }
}

if {$failures > 0} {
  puts "check_lef: FAIL $failures differences between $abstract and $database"
  exit 1
}
puts "check_lef: PASS [file tail $abstract] has the die outline, a free notch and every pin of the database"
