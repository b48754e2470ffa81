# Bank clock tree settings

# Timing repair runs in the hook, once the port budgets can count from
# the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold is repaired 20 ps clear. With 10 ps, two scan shift paths came out
# of routing 0.29 ps short at the fast corner, and hold inside a block reads
# a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# Clock wires are estimated on M5 until they are routed
export CLOCK_WIRE_LAYER = M5

# Macro clock pins join a register leaf net within this reach, in um,
# trying the registers whose clock is nearest the mean, at most this many
export MACRO_CLOCK_REACH = 30
export MACRO_CLOCK_TRIES = 3

# Each macro clock pin gets a buffer of its own. Hung straight on a leaf
# net, a macro's two clock pins slowed that leaf's registers to 95 ps of
# clock slew at the typical corner, against 60.
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
