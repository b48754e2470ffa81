# Bank clock tree settings

# Timing repair runs in the hook, once the port budgets can count from
# the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold is repaired 10 ps clear, on top of the constraints' 10 ps of hold
# uncertainty. The few ps that flat timing reads worse inside a block are
# left to the ECO stage on the routed bank (eco.mk), which repairs every
# path to its own margins. Release 1.0 repaired 20 ps clear here, which
# cost about 3,600 buffers against a run at 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Hold repair may use the library's delay cells (hold_repair.tcl), which
# the dont-use list bars everywhere else
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Once the tree is built, each scan chain is ordered anew along the tree
# (scan_restitch.tcl), so that neighbours on a chain share their leaf or
# as much of their clock path as the chain allows. Between leaves of
# different gated branches, the constraints' clock derate alone leaves an
# SDFH's shift path about 8 ps short at the fast corner.
export SCAN_RESTITCH = 1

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
