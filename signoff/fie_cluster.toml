include = "signoff/fie_cluster.limits.toml"
design = "designs/fie_cluster.json"

[files]
synth = "build/fie_cluster/1_synth.v"
odb = "build/fie_cluster/6_final.odb"
gds = "build/fie_cluster/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the accumulator memory of the engine, needed by the engine's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/fie_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/fie_cluster.sdc"]
vars = { MODE = "shift" }

# partition budgets: the stations S1 and the leaf stations sit in the band right below the pins
[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.010, 0.35]

[[timing.port]]
name = "leaf_*"
modes = ["func"]
output_ns = [0.0, 0.35]

# every other port, and every port in shift: the budget of the band's stations,
# driven by a four-times buffer and loaded by 5 fF, as the SDC states
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis, and chains are stitched after global placement"
