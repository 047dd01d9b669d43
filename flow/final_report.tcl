# notch obstructions
# the final report tries and fails to delete the L's system obstructions over
# the notch, so they are kept
if { [info commands ::olmv_obstruction_destroy] == "" } {
  rename ::odb::dbObstruction_destroy ::olmv_obstruction_destroy
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::olmv_obstruction_destroy $obstruction
  }
}
