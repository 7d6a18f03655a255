# POST_DETAIL_PLACE_TCL: supply pins of the cells that repair added

global_connect
