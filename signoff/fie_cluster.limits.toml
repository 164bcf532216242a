kind = "block"
kit = "asap7"
cells = 42000

# main clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# share of the 3% static drop, the top takes 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_128x64 = 0.6

# partition outline, fixed at RTL freeze: 1.3:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28600

# release 1.1, power recovery: about a fifth of the partition's standard-cell
# power at TT (13.5 mW of the 72.57 mW of release 1.0), with the memories'
# clocks and accesses as released and the bench's workload locked
[[goal]]
figure = "power_mw"
max = 70.0
