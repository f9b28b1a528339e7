# Sorted wire shapes of a net: layer, box and via name
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walker begin $wire
  set shapes {}
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set item [odb::dbWirePathShape_shape_get $shape]
      set box [$item getBox]
      set via ""
      if {[$item isVia]} {
        set via [expr {[$item getTechVia] ne "NULL" ? [[$item getTechVia] getName] : [[$item getVia] getName]}]
      }
      lappend shapes [list [[odb::dbWirePathShape_layer_get $shape] getName] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] $via]
    }
  }
  return [lsort $shapes]
}
