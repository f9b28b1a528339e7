# Final report

# The L outline leaves system obstructions over the notch, which the stock report tries to delete before it
# writes the DEF (ODB-1111). Only the others are deleted.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}
