# one corner a session, since a session with both mixes their clock latencies
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cells macro_corner

read_liberty $platform/lib/$cells
foreach macro {512x64 256x64 256x32} {
  read_liberty $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_${macro_corner}.lib
}
read_db $::env(TIMING_DB)
# the flow's fitted wire parasitics
source flow/rc.tcl

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# global-route parasitics where the database holds routes, else placement
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

puts "timing: $mode at the $corner corner, $parasitics parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
