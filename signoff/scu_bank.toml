# Archerfish-SCU combining bank, hardened partition
include = "signoff/scu_bank.limits.toml"
design = "designs/scu_bank.json"

[vars]
flow = "build/flow/scu_bank/results/asap7/scu_bank/base"
eco = "build/flow/scu_bank/eco/results/asap7/scu_bank/round2"

# The bank's final layout is the result of the timing ECO on the routed bank
[files]
synth = "$flow/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The timing ECO sizes cells and adds buffers on the routed bank, and
# changes neither its function nor its boundary
[frozen]
start = "$flow/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_bank_shift.sdc"]

# Register files, one for keys and one for partial sums in each way
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/scu_sram_trace_pkg.sv", "models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches four chains after placement, and scan_out is tied low in the RTL"

# Power from the top's sustained workload, as seen by u_bank0
[power]
workload = "test=workload"

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Port budgets, registered on both sides of the boundary (derived in the
# functional constraints)
[[timing.port]]
name = ["req_valid", "ctl_flush", "req_op*", "req_key*", "req_operand*", "ctl_age_tick", "evict_grant", "rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["req_credit", "evict_valid", "evict_op*", "evict_key*", "evict_operand*", "stat_*", "scan_out*"]
output_ns = [0.0, 0.180]
