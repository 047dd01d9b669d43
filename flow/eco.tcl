# timing repair on the routed database
# Runs before the fill cells go in. Slew, capacitance, setup and hold are repaired on extracted
# parasitics at both corners, the cells that the repair added or resized are
# legalized while every other cell stays where it is, and only their nets are
# routed again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics
# Extraction drops the router's patches, so the routed database is extracted
# at both corners in sessions of its own before this one (flow/handoff.tcl),
# and the repair reads those files.
proc read_corners { } {
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    if { ![file exists $spef] } {
      utl::error FLW 993 "no parasitics at $spef"
    }
    read_spef -corner $corner $spef
  }
}

proc report_slack { label } {
  puts "slack $label, worst of both corners"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

read_corners
report_slack "routed"

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# legalize the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 991 "[llength $changed] cells added or resized by the repair"

# reroute the nets of those cells
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 992 "$rerouted nets unrouted for the repair"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
# Rerouted nets can break the antenna rule again, and one round of diodes left
# 6 nets over it in run r21: repair and reroute up to three times, as the
# route stage does.
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) } {
  set round 0
  while { $round < 3 && [check_antennas] } {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
