# Top routing settings

# Check the supplies again once the router's repairs are in
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/check_placed.tcl

# Hold repair with the delay cells, and the clock nets' layers
# (grt_pre.tcl), before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export TOP_CLOCK_ROUTING_LAYERS = M4-M5
