# net names
# A net that shares its name with an instance makes the written netlist
# illegal Verilog, since both share one name space, so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 970 "$renamed nets renamed apart from instances"
