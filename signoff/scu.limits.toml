# Archerfish-SCU top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the spine's own logic, twice the estimate of 15,000 cells
cells = 30000

# Longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 0.941

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Ingress link
[[timing.port]]
name = ["ing_valid", "ing_flit*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["ing_credit"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Egress link
[[timing.port]]
name = ["egr_valid", "egr_flit*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["egr_credit"]
modes = ["func"]
input_ns = [0.0, 0.380]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift, half the shift period at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 1.75

# Top signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, latency and flush, from the testbench
[[goal]]
figure = "bench_min_even_elements_per_cycle"
min = 4.0

[[goal]]
figure = "bench_min_random_elements_per_cycle"
min = 3.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_flush_cycles"
max = 700

# Outline at RTL freeze, 4-way banks: 289.224 x 234.63 um (67,861 um2),
# two banks and the 70.2 um spine wide, two banks, one channel and the
# edge margins high, with 0.2% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 68000

# Power and static IR drop at the slow corner, where the targets are set
[power]
corner = "SS"
