# Top level, ORFS configuration

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/scu
export FLOW_COMMON := $(TOP_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = scu
export DESIGN_NICKNAME = scu
export WORK_HOME ?= $(TOP_ROOT)/build/flow/scu

# Spine sources, in the order of the design file, and the ports of scu_bank.
# The bank is read as a ports-only stub (made by mk/flow_top.mk), because the
# frontend turns the generate variable of a black-boxed body into a parameter
# of its instances, which the netlist readers refuse.
TOP_DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/scu.json)
TOP_SPINE_FILES := $(filter-out rtl/scu_bank% rtl/lib/scu_sram%,$(TOP_DESIGN_FILES))
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(TOP_SPINE_FILES)) $(WORK_HOME)/scu_bank_ports.sv
export SYNTH_BLACKBOXES = scu_bank
export SDC_FILE = $(TOP_ROOT)/constraints/scu_func.sdc

# The flow leaves scan_en free so that shift paths get hold repair
export SCAN_EN_FREE = 1

# Bank views from the partition build
export BANK_VIEWS ?= $(TOP_ROOT)/build/flow/scu_bank
export BANK_LEF = $(BANK_VIEWS)/scu_bank.lef

# Library: LVT first, SLVT only where timing repair asks for it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_GDS = $(BANK_VIEWS)/scu_bank.gds

# The bank's GDS holds the register files as empty cells
export GDS_ALLOW_EMPTY = fake.*

# Timing corners for repair, with the bank's Liberty in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/scu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/scu_bank_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Keep every module, however small. The four register groups hold equal
# grant and age-tick registers, which a flat synthesis merges into one flop
# for all four banks, whatever attribute the RTL gives them.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan. The die is two banks wide plus the spine, and two banks high
# plus the channel between them. The channel is the widest up to 12 um that
# puts the north banks on a multiple of 2.16 um, which is both a row and an
# M4 track pitch, so their pins stay on the top's tracks. The core, and the
# banks with it, stand 2.16 um inside the north and south edges, because
# pdngen drops the vias of a rail that lies on the die's edge. The spine is
# 1,300 sites wide, because its 1,034 north pins need 57 um at two tracks on
# M5 and M7.
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BANK_LEF) 2>/dev/null)
SPINE_WIDTH := 70.2
EDGE_MARGIN := 2.16
BANK_CHANNEL := $(shell echo $(BANK_SIZE) | awk '{ printf "%.2f", int(($$2 + 12) / 2.16) * 2.16 - $$2 }')
DIE_WIDTH := $(shell echo $(BANK_SIZE) | awk '{ printf "%.3f", 2 * $$1 + $(SPINE_WIDTH) }')
DIE_HEIGHT := $(shell echo $(BANK_SIZE) | awk '{ printf "%.3f", 2 * $$2 + $(BANK_CHANNEL) + 2 * $(EDGE_MARGIN) }')
CORE_TOP := $(shell echo $(DIE_HEIGHT) | awk '{ printf "%.3f", $$1 - $(EDGE_MARGIN) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 $(EDGE_MARGIN) $(DIE_WIDTH) $(CORE_TOP)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_COMMON)/check_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# Cut the rows 1.08 um clear of the banks' pin edges. Above and below, the
# halo is half the channel, rounded up to whole rows, so the channel between
# the north and south bank keeps no rows and stays free of cells.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y := $(shell echo $(BANK_CHANNEL) | awk '{ rows = int($$1 / 2 / 0.27 + 0.999); printf "%.2f", rows * 0.27 }')

# Placement. Clock wires are estimated on M5 until they are routed.
export PLACE_DENSITY = 0.60
export CLOCK_WIRE_LAYER = M5
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export PORT_GROUP_OFFSET = 2.0
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_placed.tcl
export SCAN_MAX_LENGTH = 1500
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_BAND_HEIGHT = 5.4
export SCAN_SYNC_FIRST_STAGE = *stage1*

# Repair slew with a margin at every stage. After extraction the fold
# array's widest nets came out up to 6% slower at the fast corner than at
# the slow one, and 19 pins crossed the limit there. With 15% one routed
# net from a queue's head to its register group, which sits at the bank's
# pins, still reached 0.3264 ns at the slow corner against 0.32, 20% over
# the repair's target, so the margin is 25%.
export SLEW_MARGIN = 25

# Routing. Signals stop at M7, and M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and final settings
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
