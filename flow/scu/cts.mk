# Top clock tree settings

# The banks' clock pins leave the tree while it is built, and join it on a
# branch of their own afterwards
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl

# Timing repair runs in the hook, once the port budgets can count from
# the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold is repaired 15 ps clear. With 10 ps the hold cell recovery's second
# top kept +3.0 ps after routing, and flat timing read the ingress ports
# 3.9 ps worse still (-0.9 ps at the fast corner), since it times them from
# the unit's mean clock arrival, banks' registers counted, which stood
# 3.5 ps before the spine's own.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Hold repair may use the library's delay cells (hold_repair.tcl), which
# the dont-use list bars everywhere else
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# The spine's chains (16 to 24) are ordered anew along the built tree
# (scan_restitch.tcl), as the bank's are
export SCAN_RESTITCH = 1

# Keep the gated and the free branches of the spine at the same number of
# levels. Without it the free flops came about 100 ps ahead of the gated
# ones at the fast corner, and hold repair took 6,281 buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels

# Spine delay to the banks' registers, a buffer at a time. The next buffer
# goes in while the register groups are more than the last buffer's delay
# short of the target, the first one taken at the step in ps. With half a
# buffer's delay, the hold cell recovery's first top took a fifth buffer and
# put the register groups 11.5 ps after the target: flat timing then read
# the unit's clock span at 119.2 ps at the slow corner (limit 100 ps) and
# ingress hold at -15.7 ps at the fast corner, since the unit's mean clock
# arrival, from which the ports are timed, moved away from the spine's.
# Release 1.0 had four buffers and its groups 11.6 ps before the target.
export SPINE_DELAY_CELL = BUFx4_ASAP7_75t_L
export SPINE_DELAY_STEP = 30
export SPINE_DELAY_LIMIT = 40

# A leaf net whose loads reach further than this from its buffer, in um,
# gives its far loads a copy of the buffer (cts_post.tcl)
export CLOCK_LEAF_REACH = 60
