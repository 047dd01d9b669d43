# global routing
# The first full pass goes on to detailed routing with the overflow that ten
# rounds leave, so that every later stage and the sign-off run on it. The
# repair on global-route parasitics and the diodes at global routing each
# reroute the congested design, so both are left out, detailed routing stops
# after three rounds, and one round of diodes follows it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
