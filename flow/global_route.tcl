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

# layer margins
# With 0.65 on Metal2 and 0.5 on Metal3 on the first outline, and 0.5 and
# 0.35 on the 52% outline, global routing kept over 20,000 overflowed tiles
# through its rounds, so the signal layers keep back only a fifth of their
# tracks here.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10

# overflow on the first full pass
# The flow's incremental routes after repair run without the allowance for
# overflow and with fifty rounds, so every global route of this stage gets
# the allowance and ten rounds.
if { [info commands ::olmv_global_route_command] == "" } {
  rename ::global_route ::olmv_global_route_command
  proc ::global_route { args } {
    if { [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    if { [lsearch -exact $args -congestion_iterations] < 0 } {
      lappend args -congestion_iterations 10
    }
    ::olmv_global_route_command {*}$args
  }
}
