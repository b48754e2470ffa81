# Top ECO settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The ECO writes to a work folder of its own and reads the routed top
export WORK_HOME = $(TOP_ROOT)/build/flow/scu/eco
export ECO_SOURCE = $(TOP_ROOT)/build/flow/scu/results/asap7/scu/base

# The spine's clock delay, picked on the routed unit (eco_edit.tcl)
export ECO_EDIT_TCL = $(TOP_FLOW)/eco_edit.tcl

# Repair margins in ps, and in percent of Liberty's limits for slew and
# capacitance. Hold is brought back to 10 ps after the spine's delay moves:
# flat timing read the ingress ports about 4 ps worse than the top alone.
# Slew and capacitance are repaired to the limits on the extraction.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 0

# Sites kept clear on each side of a new or resized cell (eco.tcl)
export ECO_CELL_GAP = 1
