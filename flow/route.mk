# global routing
# The first full pass goes on to detailed routing with the overflow that ten
# rounds leave, and bounds detailed routing at ten rounds, so that every
# later stage and the sign-off run on it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 10

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
