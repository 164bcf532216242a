kind = "block"
kit = "asap7"
cells = 34000

# main clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# configuration ring, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingest, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# score stream, east edge
[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# configuration ring, south edge, half the ring period
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_shift"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_pct = [0.0, 50.0]

# share of the 3% static drop, each partition takes 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_64x64 = 0.6

# sustained workload, cycles between consecutive full batches
[[goal]]
figure = "bench_batch_cycles"
max = 3584

# top outline, fixed at RTL freeze: strip of about 3:1, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 180600

# release 1.1, power recovery: the four partitions' recovery and the top's own
# standard cells at least holding release 1.0's (343.95 mW), with the memories'
# clocks and accesses as released and the bench's workload locked
[[goal]]
figure = "power_mw"
max = 333.0
