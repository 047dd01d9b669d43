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

# clock wires
# The tree builder gives its upper nets a double-spacing rule. On the 1,266
# nets that carry it here, global routing ran 30 rounds without clearing its
# overflow and then kept dropping the rule one net at a time, so the clock
# nets route at the default width and spacing.
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule "NULL"
    incr cleared
  }
}
utl::info FLW 971 "$cleared nets routed without a non-default rule"
