# global routing
# Every global route of the stage, the incremental ones after repair too, ends
# after ten rounds and goes on with what overflow is left, so that a small
# remainder reaches the detailed router instead of stopping the stage.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Diodes at global routing reroute each net through the router's own
# incremental rounds, which ran over 15 minutes for 1,193 diodes (run r11), so
# antennas are repaired after detailed routing only.
export SKIP_ANTENNA_REPAIR = 1

# detailed routing
# Traffic between the staging channel and the edge filter crosses S1, where
# the router left about 7,000 violations that it no longer cleared (7,714
# after six rounds and 7,252 after eight in run r11), so the pass stops after
# eight rounds, and antenna repair, which would route again, is left out.
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
