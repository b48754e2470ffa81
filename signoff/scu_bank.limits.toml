# Archerfish-SCU combining bank, hardened partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size, twice the estimate of 23,000 cells
cells = 46000

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 0.75

# Partition routes M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM macro is taken at 3 mW, and power and static IR drop are
# judged at the slow corner, where the targets are set
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0

# Outline at RTL freeze, 4 ways: 109.512 x 109.35 um (11,975 um2) at 53%
# placed, with 0.2% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 12000
