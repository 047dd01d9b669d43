# placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/checks.tcl

# hold repair from placement on
export HOLD_SLACK_MARGIN = 0.05
