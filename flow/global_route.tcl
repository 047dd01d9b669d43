# net names
# a net named like an instance makes the written netlist illegal Verilog, so
# it takes a suffix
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
# the tree builder's double-spacing rule kept global routing from clearing
# its overflow, so clock nets route at the default width and spacing
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule "NULL"
    incr cleared
  }
}
utl::info FLW 971 "$cleared nets routed without a non-default rule"

# placement's layer margins
# kept, so the detailed router has room beside the cell pins on Metal2 and Metal3
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# macro areas
# the global router counts the narrow gaps on Metal2 and Metal4 over a macro
# as free tracks, so both are closed there except at the pin edge
set pin_band 15.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if { [$inst getOrient] == "MX" } {
    set top [expr {$top - $pin_band}]
  } else {
    set bottom [expr {$bottom + $pin_band}]
  }
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer $layer -adjustment 1.0
  }
}

# overflow on the first full pass
# the flow's incremental routes run with fifty rounds and no overflow
# allowance, so every route of this stage gets the allowance and ten rounds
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
