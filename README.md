# Bogan-FIE

Bogan-FIE is the gradient-boosted forest inference engine of a tabular-inference card. One engine holds a model of up to 256 trees of depth 6 over 64 features of 8-bit bins, and scores batches of 64 samples at 32 node evaluations per cycle, a full batch every 3,584 cycles. It is written in SystemVerilog and implemented in ASAP7 at 1.0 GHz as two levels: the top `fie_engine` and the tree-cluster partition `fie_cluster`, which is hardened once and placed four times.

**Status: both levels signed off.** RTL is frozen (Plan, section RTL freeze). `fie_cluster`: SIGNOFF PASS, 28 checks pass, rebuilt from a clean checkout with the same figures (run cluster-route-5, runs/signoff-fie_cluster.txt). `fie_engine`: SIGNOFF PASS, 29 checks pass, on run top-eco-6 (runs/signoff-fie_engine.txt, runs/eighth-layout.rst). It took an ECO stage on the routed top, which repairs hold and two clock sinks on the extracted wires and routes the top again. The final stage then swaps 762 cells to SL for setup and 102 to R for hold into the partitions. The project's own checks on the signed-off netlists pass, flat timing across both levels included (runs/checks-eco6.txt). A rebuild of the top from a clean checkout also gave SIGNOFF PASS, with setup +8.2 ps and hold +2.5 ps (run top-rebuild-1). Its figures differ slightly, because the detailed router did not repeat its result on the same thread count. The one exception is the four-state reset simulation: `scan_out` stays unknown after reset with `scan_en` low, a listed miss. `signoff/pending` lists it, and the locked planned sizes that are twice the specification's estimates.

<img src="runs/fie_cluster_final.png" alt="routed fie_cluster" width="240">

*The routed `fie_cluster` (148.6 x 192.2 um): node stores in two columns facing the central channel, index memories in its middle, lanes and the broadcast registers near the south pins.*

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | `fie_cluster` signed off: setup +204.7 ps (SS), hold +13.6 ps (FF); `fie_engine` signed off: setup +9.1 ps (SS), hold +2.9 ps (FF) | cluster-route-5 sign-off; top-eco-6 sign-off |
| throughput | full batch every 3,584 cycles | 3,584 cycles (`bench_batch_cycles`, RTL) | sign-off bench |
| cluster size | about 21,000 cells, 12 macros | 13,722 cells synthesized, 18,543 placed and routed (without taps and fill), 12 macros | cluster-route-5 |
| top size | about 17,000 cells, 5 macros | 15,274 cells synthesized, 29,585 routed (without taps, fill and macros), 5 macros | top-eco-6 |
| partition outline | 1.3:1, 54% starting utilization | 148.6 x 192.2 um (1.29:1), 54.1% as sized, 56% routed | cluster-route-5 |
| top outline | strip about 3:1, channels at most 12 um | 765 x 236 um (3.24:1), 11.95 um channels | own check, top-eco-6 |
| SLVT share | at most 32% of cells | 3.70% in the routed top (1,094 cells, after the final stage's swaps), 0.00% in the routed partition, 1.05% over the chip | own check, top-eco-6 |
| broadcast and leaf-return latency | at most 4 cycles, equal in all four placements | 4 and 4 edges in all four placements, flat routed netlist simulation, all 64 scores right | own check, top-eco-6 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.81% (VDD), 0.56% (VSS); top 1.69% (VSS) and 1.44% (VDD) with bumps on a 40 um grid, on legal 0.544 um M7 straps (estimates: the memories' power is typical only) | cluster-route-5 and top-eco-6 sign-off |
| flat timing with parasitics | closed across both levels | closed: setup +4.6 ps (func, SS), hold +3.0 ps (func and shift, FF) | own check, top-eco-6 |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | behavioral models of the kit's `fakeram7_64x256`, `fakeregfile_128x64` and `fakeregfile_64x64` |
| `tb/` | the self-checking engine testbench `fie_engine_tb` (12 runs), and the netlist benches in `tb/gate/` |
| `model/`, `tests/` | the reference model, the case generator `tests/gen_cases.py` and its output in `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, the SDC of each level, settings by level |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `checks/` | the project's own checks: netlist simulations (`checks/gatesim/`) and flat timing, SLVT share and outline (`checks/timing/`) |
| `runs/` | the table of runs, their records, sign-off excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of both levels), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3. ASAP7 is used in place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, as CI runs it:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, places `fie_cluster` and holds it to the floorplan and scan targets, synthesizes `fie_engine`, and runs `signoff run --early` on both. Other targets, with `LEVEL=fie_cluster` or `LEVEL=fie_engine`:

    make synth | floorplan | pdn | place | cts | route | eco | finish | gds | image | abstract | views | check

    make all

The top (`FINISH_REPAIR = 0`) repairs on global routes only, and its final stage then swaps the cells of paths that still miss setup on the extracted wires to their SL flavour, which changes neither placement nor routing (flow/scripts/vt_swap.tcl). Before that the routing stage brings back buffers left far outside the box of their pins (flow/scripts/detours.tcl), moves port registers more than 40 ps off the registers' mean clock arrival to a nearer clock net (flow/scripts/port_skew.tcl), and repairs hold at the `in_` ports with 22 ps more than the constraints ask. Between routing and the final stage, the top's ECO stage (flow/scripts/eco.tcl) works on the routing stage's extracted wires at SS, TT and FF: clock sinks over 54 ps of slew at TT, and port registers more than 42 ps off the mean clock arrival, move to a leaf of the same root whose buffer stands within 25 um; hold is repaired with 10 ps to spare; only new and resized cells are legalized; then every signal and clock wire is taken off and the whole top is routed again on its global routes. It routes everything again because incremental detailed routes of this top stalled (1,355 router markers on top-eco-5, 274 after a 12-buffer hold ECO on top-route-12). `make gds ECO=0` leaves the stage out. Before its threshold swaps, the top's final stage counts the hold of the clk input ports from sign-off's fast-corner reference register, which sign-off, timing one corner a session, picks about 11 ps earlier than a session with every corner loaded (flow/scripts/hold_reference.tcl); swaps that would leave a hold check at FF under 5 ps are taken back. After them, the top's cells on paths into a partition with under 14 ps of hold at FF go to their R flavour, since flat timing reads those paths about 9 ps worse than the partition's Liberty view does. The partition repairs in its final stage instead.

`make signoff` rebuilds both levels to GDS (the partition on 12 threads and the top on 14, as the recorded runs were built; `CLUSTER_THREADS` and `ENGINE_THREADS` change that), runs `signoff run` on `fie_cluster` and then on `fie_engine` (both modes), and then the project's own checks on the signed-off netlists and parasitics: flat timing across both levels at SS and FF, the flat-netlist latency simulation in all four placements, the scan shift through all 21 chains, the four-state reset simulation, the SLVT share, and the outline, channels and clock figures. Only SIGNOFF PASS from the `signoff` command is sign-off; the own checks cover what it leaves out.

Stages redo only when the content of their inputs changes. `build/` may be a link to a cache folder.
