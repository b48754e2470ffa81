# Archerfish-SCU top level
include = "signoff/scu.limits.toml"
design = "designs/scu.json"

[vars]
flow = "build/flow/scu/results/asap7/scu/base"
eco = "build/flow/scu/eco/results/asap7/scu/eco"
bank = "build/flow/scu_bank"

# The top's final layout is the result of the timing ECO on the routed top
[files]
synth = "$flow/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The timing ECO adds a cell to the spine's clock delay and hold buffers on
# the routed top, and changes neither its function nor its boundary
[frozen]
start = "$flow/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# Register-file macro inside each bank
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/scu_sram_trace_pkg.sv", "models/fakeregfile_128x64.sv"]

# Combining bank, hardened once and placed four times
[[macro]]
name = "scu_bank"
lef = "$bank/scu_bank.lef"
gds = "$bank/scu_bank.gds"
lib = { slow = "$bank/scu_bank_slow.lib", typical = "$bank/scu_bank_typical.lib", fast = "$bank/scu_bank_fast.lib" }
model = ["rtl/lib/scu_clock_gate.sv", "rtl/lib/scu_sram_128x64.sv", "rtl/scu_bank*.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps and stitches the scan flops after synthesis, and scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted asynchronously at the pins and released through a two-stage reset synchronizer in each clock domain that they reset"

# APB bridge, request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
reason = "one toggle per access from pclk, through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle"]
reason = "one toggle per access from clk, through a two-stage synchronizer into pclk"

# Scan inputs into the banks in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "a bank's scan flops take scan_in only while scan_en is 1, which functional mode holds at 0, and the tester holds scan_in still outside shift"

# APB bridge, held address, data and read response
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_wdata"]
reason = "held from the request toggle until the acknowledge returns, and read in clk only on the edge after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.read_error"]
reason = "captured in clk before the acknowledge toggles, and read in pclk only when the synchronized acknowledge changes"

# Power from the testbench's sustained workload
[power]
workload = "test=workload"

# Link-ready levels, budgeted like the credits
[[timing.port]]
name = ["ing_tx_ready", "egr_rx_ready"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["ing_rx_ready", "egr_tx_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Ports that the design leaves unused
[[allow]]
what = "constant_output"
names = ["egr_flit[16]", "egr_flit[17]", "egr_flit[18]", "egr_flit[19]", "egr_flit[20]", "egr_flit[21]", "egr_flit[22]", "egr_flit[23]", "egr_flit[24]", "egr_flit[25]", "egr_flit[26]", "egr_flit[27]", "egr_flit[28]", "egr_flit[29]", "egr_flit[30]", "egr_flit[31]", "egr_flit[32]", "egr_flit[33]", "egr_flit[34]", "egr_flit[35]", "egr_flit[36]", "egr_flit[37]", "egr_flit[38]", "egr_flit[39]", "egr_flit[40]", "egr_flit[41]", "egr_flit[42]", "egr_flit[43]", "egr_flit[44]", "egr_flit[45]", "egr_flit[46]", "egr_flit[47]"]
reason = "reserved header bits of the egress flit, zero by the flit format"

[[allow]]
what = "unread_input"
names = ["ing_flit[16]", "ing_flit[17]", "ing_flit[18]", "ing_flit[19]", "ing_flit[20]", "ing_flit[21]", "ing_flit[22]", "ing_flit[23]", "ing_flit[24]", "ing_flit[25]", "ing_flit[26]", "ing_flit[27]", "ing_flit[28]", "ing_flit[29]", "ing_flit[30]", "ing_flit[31]", "ing_flit[32]", "ing_flit[33]", "ing_flit[34]", "ing_flit[35]", "ing_flit[36]", "ing_flit[37]", "ing_flit[38]", "ing_flit[39]", "ing_flit[40]", "ing_flit[41]", "ing_flit[42]", "ing_flit[43]", "ing_flit[44]", "ing_flit[45]", "ing_flit[46]", "ing_flit[47]", "apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "The flit format has the ingress header bits 47 to 16 ignored. Registers are word aligned, so the two low address bits are not decoded. The bridge starts an access in its setup phase and ends it with apb_ready, so it never needs apb_enable."
