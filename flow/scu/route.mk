# Top routing settings

# Check the supplies again once the router's repairs are in
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/check_placed.tcl

# Hold repair after global routing may use the delay cells as well
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/hold_repair.tcl
