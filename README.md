# Bogan-FIE

Bogan-FIE is the gradient-boosted forest inference engine of a tabular-inference card. One engine holds a model of up to 256 trees of depth 6 over 64 features of 8-bit bins, and scores batches of 64 samples at 32 node evaluations per cycle, a full batch every 3,584 cycles. It is written in SystemVerilog and implemented in ASAP7 at 1.0 GHz as two levels: the top `fie_engine` and the tree-cluster partition `fie_cluster`, which is hardened once and placed four times. The chip places `fie_engine` sixteen times.

<img src="runs/fie_engine_reset3.png" alt="routed fie_engine" width="480">

*The routed `fie_engine` of run top-reset-3 (765 x 236 um): the four `fie_cluster` copies as abstracts in a row, the ingest and feature buffers in the west column, the bus band along the south edge, the score output at the east edge.*

**Status: release 1.1, its layout built by `make signoff` from commit ff97644 in a fresh clone, its sign-off and own checks run again by `make signoff` at 04329ef once the flat timing check was mended, then `make handoff` and `make release` on that build (runs/release-1.1.rst); release 1.0 stays signed off (runs/release-1.0.rst).** Release 1.1 holds five changes against release 1.0: power recovery in the partition's standard cells (runs/power-recovery.rst), a reset order in `clk` that passes no transfer into logic in reset, timing views whose setup and hold arcs carry the SDC's derates, a constraint check that reads the shift-mode SDC in shift mode (runs/reset-repair.rst), and hold repair by slower threshold flavours in the top's final stage (runs/release-1.1.rst). RTL is frozen (Plan, section RTL freeze) but for the two RTL changes of release 1.1.

- `fie_cluster` (run cluster-reset-3, the same layout as cluster-reset-1): SIGNOFF PASS with `--record`, 28 checks, goals met: power 66.864 mW against 70.0, setup +52.1 ps (SS), hold +19.8 ps (FF) (runs/signoff-fie_cluster-reset3.txt).
- `fie_engine` (run top-reset-3): SIGNOFF PASS with `--record`, 29 checks, goals met: power 320.50 mW against 333.0 (343.95 mW in release 1.0), setup +10.5 ps (SS), hold +6.2 ps (FF), port skew 46.4 ps (runs/signoff-fie_engine-reset3.txt).
- Own checks, hand-off and release runs: the first `make signoff` (ff97644) failed one step, flat timing, whose port budgets counted from a partition register 15.0 ps after sign-off's reference (runs/release-1.1.rst, section Flat timing's reference register); with the check mended (3fbdd65), the second `make signoff` in the same clone redid no layout stage and ended with 0 failures (`build/signoff/results.txt`): both sign-off runs, flat timing, SLVT share, outline and clocks, latency in all four placements, scan shift through all 21 chains, four-state reset, and the power split of both levels with its self-test. `make handoff` then passed at its first run, every setup and hold arc of both levels' views equal to its netlist under the derates (runs/handoff-check-reset3.txt); `make release` then ran `--release` on both levels: SIGNOFF PASS with 29 checks for `fie_cluster` and 30 for `fie_engine`, each record compared (runs/release-1.1.rst). CI (`.ci/run`, fresh clone, empty HOME and build) passed at b6d41fb: 7 steps, 0 failed.
- `signoff/pending` is empty.

Still open: three routes of the same top differed by 12.5 ps of setup at SS once routed, and the ECO stage's whole route left hold at FF between -1.2 and +0.8 ps, so the final stage's hold swaps carry the margin; the spread of the finished block rests on two builds with different final stages (top-reset-1 and top-reset-3: setup +9.65 and +10.5 ps, hold +0.75 and +6.2 ps). A view's one clock-to-output arc makes hold from its outputs read optimistic at the level above (Hand-off views). The ports cannot show the reset order, so only the RTL's assertions check it. The mutants that survive stay as argued in the run records.

## Targets and results

Release 1.0 is commit db29c46's build (cluster-closure-3 and top-closure-4). Release 1.1 is the build of commit ff97644 (cluster-reset-3 and top-reset-3, signed off again at 04329ef), whose partition repeats every sign-off figure of cluster-power-2 and cluster-reset-1.

| target | specification | release 1.0 | run | release 1.1 | run |
|---|---|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | `fie_cluster`: setup +234.0 ps (SS), hold +13.6 ps (FF); `fie_engine`: setup +5.5 ps (SS), hold +8.0 ps (FF) | cluster-closure-3 and top-closure-4 sign-off | `fie_cluster`: setup +52.1 ps (SS), hold +19.8 ps (FF); `fie_engine`: setup +10.5 ps (SS), hold +6.2 ps (FF) | cluster-reset-3 and top-reset-3 sign-off |
| power at TT, locked workload (estimates: the memories' power is typical only) | goals of release 1.1: `fie_cluster` at most 70.0 mW, `fie_engine` at most 333.0 mW | `fie_cluster` 72.57 mW; `fie_engine` 343.95 mW | cluster-closure-3 and top-closure-4 sign-off | `fie_cluster` 66.864 mW (standard cells 7.82 mW, from 13.52); `fie_engine` 320.50 mW (the four partitions included) | cluster-reset-3 and top-reset-3 sign-off |
| throughput | full batch every 3,584 cycles | 3,584 cycles (`bench_batch_cycles`, RTL) | top-closure-4 sign-off bench | 3,584 cycles | top-reset-3 sign-off bench |
| cluster size | about 21,000 cells, 12 macros | 13,722 cells synthesized, 18,944 placed, 12 macros | cluster-closure-3 | 12,847 cells synthesized, 18,030 placed, 12 macros | cluster-reset-3 |
| top size | about 17,000 cells, 5 macros | 15,274 cells synthesized, 28,566 placed, 5 macros | top-closure-4 | 15,262 cells synthesized, 29,100 placed, 5 macros | top-reset-3 |
| partition outline | 1.3:1, 54% starting utilization | 148.6 x 192.2 um (1.29:1, 28,568 um2 against the goal of 28,600), 54.1% as sized, 56.5% routed | cluster-closure-3 | unchanged, 56.2% routed | cluster-reset-3 |
| top outline | strip about 3:1, channels at most 12 um | 765 x 236 um (3.24:1, 180,529 um2 against the goal of 180,600), 11.95 um channels | own check and sign-off goals, top-closure-4 | 765 x 236 um (3.24:1, 180,529 um2 against the goal of 180,600), 11.95 um channels | own check and sign-off goals, top-reset-3 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.81% (VDD), 0.56% (VSS); top 1.44% (VDD), 1.69% (VSS) (estimates) | cluster-closure-3 and top-closure-4 sign-off | partition 0.807% (VDD), 0.556% (VSS); top 1.44% (VDD), 1.69% (VSS) (estimates) | cluster-reset-3 and top-reset-3 sign-off |
| scan | every chain shifts, `scan_out` known after reset | 21 chains shift through the flat routed netlist; every `scan_out` 0 after reset | own checks, top-closure-4 | 21 chains shift through the flat routed netlist; every `scan_out` 0 after reset | own checks, top-reset-3 |
| SLVT share | at most 32% of cells | 4.17% in the routed top (1,192 cells), 0.00% in the routed partition, 1.14% over the chip | own check, top-closure-4 | 2.18% in the routed top (633 cells), 0.24% in the routed partition, 0.80% over the chip | own check, top-reset-3 |
| broadcast and leaf-return latency | at most 4 cycles, equal in all four placements | 4 and 4 edges in all four placements, flat routed netlist simulation | own check, top-closure-4 | 4 and 4 edges in all four placements, flat routed netlist simulation | own check, top-reset-3 |
| flat timing with parasitics | closed across both levels | closed: setup +10.0 ps (func, SS), hold +8.7 ps (FF), both modes pass | own check, top-closure-4 | closed: setup +10.3 ps (func, SS, `in_data[159]`), hold +6.17 ps (FF), both modes pass, port budgets from the top's registers | own check, top-reset-3 (second `make signoff`) |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff/fie_cluster/` and `build/handoff/fie_engine/` from a complete build and reads each back (runs/handoff-views.rst): GDS, LEF abstract, Liberty at the slow, fast and typical corners with the SDC's derates in their setup and hold arcs, the final netlist, SPEF per corner, an SDC per mode and corner with every value resolved, and the limits file; for the engine also its netlist with the partition module, instantiated four times. It ran on the build of release 1.1 (top-reset-3 and cluster-reset-3) and passed, every view read back (runs/handoff-views.rst, runs/handoff-check-reset3.txt). Each view carries one clock-to-output arc, the late one, which a level above derates to 0.95 for the early arrival, so hold from a view's outputs reads optimistic (by up to 8.7 ps at FF at the partition's outputs and 15.1 ps at the engine's, release 1.1) and only flat timing checks it (Integration, section Views and rebuild). The chip-level facts (outline, pins, supply straps and bumps, clock insertion, resets, port budgets, scan) are in Integration, and the top-level buses in Bus plan.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | behavioral models of the kit's `fakeram7_64x256`, `fakeregfile_128x64` and `fakeregfile_64x64` |
| `tb/` | the self-checking engine testbench `fie_engine_tb` (12 runs), and the netlist benches in `tb/gate/` |
| `model/`, `tests/` | the reference model, the case generator `tests/gen_cases.py` and its output in `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, the SDC of each level, settings by level, hand-off scripts |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | the specification (`plan.rst`), the interface, integration notes, bus plan and the review table |
| `checks/` | the project's own checks: netlist simulations (`checks/gatesim/`), flat timing, SLVT share and outline (`checks/timing/`), and the split of sign-off power into classes (`checks/power/`) |
| `runs/` | the table of runs, their records, sign-off excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off at both levels, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3. ASAP7 is used in place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, as CI runs it:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the self-test of the timing views, places `fie_cluster` and holds it to the floorplan and scan targets, synthesizes `fie_engine`, and runs `signoff run --early` on both.

    make signoff

rebuilds both levels to GDS (the partition on 12 threads and the top on 14; `CLUSTER_THREADS` and `ENGINE_THREADS` change that), runs `signoff run --record` on `fie_cluster` beside the top's layout and then on `fie_engine` (both modes), and then the project's own checks on the signed-off netlists and parasitics: flat timing across both levels at SS and FF in both modes, the flat-netlist latency simulation in all four placements, the scan shift through all 21 chains, the four-state reset simulation, the SLVT share, the outline, channels and clock figures, and the split of each level's sign-off power into classes with its self-test. It writes `build/signoff/results.txt`. Only SIGNOFF PASS from the `signoff` command is sign-off; the own checks cover what it leaves out.

    make handoff
    make release
    make figures LEVEL=fie_engine
    make power-classes LEVEL=fie_cluster

The first builds the hand-off views above. The second runs `signoff run --release` on both levels side by side (into `build/signoff-release/`), and refuses to start unless `make signoff` ended with no failure and `make handoff` passed after it (flow/release.sh). The third sets the top's final-stage timing figures beside sign-off's per mode and corner. The fourth splits a level's sign-off power report (`build/signoff/LEVEL/`) into memories, `power.macro_mw`, partitions, sequential, clock, port, repair and hold buffers, repeaters, logic and leakage (`checks/power/classes.py`; `make signoff` runs it on both levels, and its self-test on three bad copies of the partition's report). Stage targets, with `LEVEL=fie_cluster` or `LEVEL=fie_engine`:

    make synth | floorplan | pdn | place | cts | route | eco | finish | gds | image | abstract | views | check

Stages redo only when the content of their inputs changes. `build/` may be a link to a cache folder.

Release 1.0 stays buildable: it is commit 431f6bf (tag `release-1.0`, runs/release-1.0.rst). `git checkout release-1.0` and `make signoff` in a fresh clone with an empty `build/` rebuild it; its limits files predate the power goals of release 1.1, so sign-off's `lock` check fails against a lock of release 1.1, while every other check stands as recorded there.

## Flow

The partition repairs timing in its final stage on its own extracted wires. The top (`FINISH_REPAIR = 0`) repairs on global routes only. Its clock-tree stage moves port registers (every register on a path from a data input or to a data output) that sit more than 40 ps off the registers' mean clock arrival to a clock leaf whose buffer stands nearer (flow/scripts/port_skew.tcl). Its routing stage brings back single buffers and buffer chains left far outside the box of their pins (flow/scripts/detours.tcl), and repairs hold at the `in_` ports with 11 ps more than the constraints ask. The ECO stage (flow/scripts/eco.tcl) then works on the routing stage's extracted wires at SS, TT and FF: clock sinks over 54 ps of slew at TT, and port registers more than 42 ps off the mean, move to a nearby leaf of the same root; slew and capacitance (with 25% to spare) and setup are repaired, then hold, with 10 ps to spare, counted from the fast-corner reference register that sign-off picks (flow/scripts/hold_reference.tcl); only new and resized cells are legalized, and the whole top is routed again on its global routes. `make gds ECO=0` leaves the stage out. The top's final stage swaps cells of paths that still miss setup on the extracted wires to their next faster flavour, one flavour a round (R to L, L to SL), the drivers of hold paths under 5 ps at FF one flavour slower (SL to L, L to R) while setup at SS keeps 5 ps, clock buffers above port registers more than 42 ps before the registers' mean arrival one flavour slower, and drivers of pins still over the slew limit to a faster flavour, which changes neither placement nor routing (flow/scripts/vt_swap.tcl). Port budgets count from the register nearest the top registers' mean clock arrival, as sign-off's do. Each `scan_out` is its chain's last output gated by `scan_en`, so it is 0 after reset in function mode. The timing views of both levels carry the SDC's derates in their setup and hold arcs, which OpenSTA's `write_timing_model` leaves out (flow/scripts/views.tcl); `make ci` holds a small block's view to its flat timing within 0.5 ps (flow/views_selftest.sh). flow/retired/ keeps final-stage steps that the current layout no longer needs, outside the build and CI: `vt_swap_hold_partitions`, which took the top's cells on paths into a partition with under 14 ps of hold at FF to R, ran in the final stage up to commit 7c3629c.
