# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
