# POST_CTS_TCL: constraints against the built tree, then timing repair

# Port delays now count from the tree's mean arrival at the registers, so the
# constraints are read again before any repair. The tree step itself skips
# repair (SKIP_CTS_REPAIR_TIMING) for that reason.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose
