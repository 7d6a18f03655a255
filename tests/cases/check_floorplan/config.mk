# Flow settings that check_floorplan.py must reject: signals allowed on met5,
# no power grid script, and a floorplan DEF in place of the scripts.
export PLATFORM = sky130hd
export DESIGN_NAME = walvis_rch
export FLOORPLAN_DEF = $(DESIGN_HOME)/floorplan.def
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/io_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/scan_stitch.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/pre_global_route.tcl
export MAX_ROUTING_LAYER = met5
