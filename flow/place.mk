# placement
# Timing-driven placement took placed setup from -0.35 to -0.05 ns after
# repair and halved the overflowed tiles at global routing (runs r10 and r11).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/checks.tcl

# electrical repair
# Every repair of slew and capacitance keeps a fifth of the limit in hand, for
# the wires that routing lengthens after the last repair.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# hold repair from placement on
export HOLD_SLACK_MARGIN = 0.05
