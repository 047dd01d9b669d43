# global routing
# ten rounds, then on with any overflow left, so a small remainder reaches the
# detailed router instead of stopping the stage
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# antennas after detailed routing only, since diodes at global routing took
# over 15 minutes of incremental rounds (run r11)
export SKIP_ANTENNA_REPAIR = 1

# detailed routing, then diodes and a second route
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
