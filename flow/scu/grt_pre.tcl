# Top global route hook

# Hold repair after global routing may use the delay cells as well
source $::env(FLOW_COMMON)/hold_repair.tcl

# Route the clock nets on M4 and M5 only. The clock tree stage builds the
# tree, the spine delay and the register groups' target on wires estimated
# at M5 (set_wire_rc -clock -layer M5). With M4 to M7 open to the clock, the
# spine's root net (about 100 um from the delay buffers to the spine's tree)
# went to M5 on one run and to M7 on the next, whose only change was the
# hold margin: the spine's tree then arrived 18 ps earlier, and flat timing
# read the register groups 32.7 ps before the banks' inputs (limit 30 ps).
# The clock port's pin stays on M7 and is reached through a via stack.
set_routing_layers -clock $::env(TOP_CLOCK_ROUTING_LAYERS)
utl::info FLW 964 "grt_pre: clock nets routed on $::env(TOP_CLOCK_ROUTING_LAYERS)"
