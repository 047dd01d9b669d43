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
# The router runs to its own end, and antennas are repaired after it with
# diodes and a second detailed route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
