# clock tree
export CTS_CLUSTER_SIZE = 8
# buffers every 200 um in place of 100, for fewer clock cells and less
# insertion delay at the same skew
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
