# obstructions of the notch
# The L-shaped die carries one system obstruction a layer over the notch,
# which the flow's final report tries to delete before writing the DEF and
# which cannot be deleted, so the report leaves those in place.
if { [info commands ::olmv_obstruction_destroy] == "" } {
  rename ::odb::dbObstruction_destroy ::olmv_obstruction_destroy
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::olmv_obstruction_destroy $obstruction
  }
}
