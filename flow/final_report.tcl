# obstructions of the notch
# the L carries a system obstruction a layer over the notch, which the final
# report would try to delete and cannot, so those stay in place
if { [info commands ::olmv_obstruction_destroy] == "" } {
  rename ::odb::dbObstruction_destroy ::olmv_obstruction_destroy
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::olmv_obstruction_destroy $obstruction
  }
}
