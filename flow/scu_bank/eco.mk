# Bank ECO settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The ECO writes to a work folder of its own and reads the routed bank
export WORK_HOME = $(BANK_ROOT)/build/flow/scu_bank/eco
export ECO_SOURCE = $(BANK_ROOT)/build/flow/scu_bank/results/asap7/scu_bank/base

# Repair margins in ps, and in percent of Liberty's limits for slew and
# capacitance. Setup and hold keep a margin inside the bank because flat
# timing of the unit can read paths inside a block a few ps worse than the
# block alone. Slew and capacitance are repaired to the limits, as the
# bank's flow repairs them: with a 10% margin the ECO put a buffer on a
# routed enable net of 68 loads of release 1.0's bank, whose limits were
# met, and routed that net again.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 0

# Sites kept clear on each side of a new or resized cell, so that no new
# cell abuts a routed one (eco.tcl)
export ECO_CELL_GAP = 1
