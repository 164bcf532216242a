# Timing and floorplan checks

These checks cover what the sign-off run leaves to the project at the two levels: flat timing of the top with its four partitions, the SLVT share of each level, and the placed outline, channels and clock figures against Plan, section Floorplan. Each is one command that prints a short table and exits 0 only when every item passes.

| exit status | meaning |
|---|---|
| 0 | every item passes |
| 1 | an item fails its limit |
| 2 | the check could not run (missing tool, file or report section, unparsed line, crash or time-out) |
| 3 | `flat.sh` only, a development run with `NO_SPEF=1` that would otherwise pass |

`outline.tcl` runs inside `openroad`, which exits 1 both for a failed item and for a script error. Its last line then tells the two apart.

## Flat timing

`flat.sh` links `fie_engine` from the top's netlist and the partition's netlist, so each of `u_cluster0` to `u_cluster3` is timed through its own cells. It reads the top's SPEF at the top and the partition's SPEF into each copy with `read_spef -path`, then the SDC of the top with propagated clocks. Its port budgets count from the mean clock arrival at the top's own registers, as the specification and sign-off count them: a copy of the SDC sources `top_reference.tcl` after the port budget helpers, which leaves the partitions' registers out of the mean. Without it the flat mean lay later, and on top-reset-3 the `in_` setup read 14 ps worse than sign-off's (-3.8 against +11.2 ps on `in_data[159]`). Every mode and corner is a session of its own in `sta`, with the Liberty lists of flow/platform.mk and the typical views of the three macros. The SEQ files of those lists are read from copies in `OUT/liberty/` that drop the `when` condition from each ICG cell's CLK->GCLK arc, since OpenSTA otherwise passes no clock through a gate whose SE is held in `shift`, and the check exits 2 when a kit file lacks that condition.

| variable | content |
|---|---|
| `ENGINE_NETLIST`, `CLUSTER_NETLIST` | final gate-level netlists without physical cells |
| `ENGINE_SPEF_DIR`, `CLUSTER_SPEF_DIR` | folders holding `slow.spef` and `fast.spef` |
| `ENGINE_SPEF`, `CLUSTER_SPEF` | one SPEF used at both corners, read when no folder is given |
| `OUT` | output folder |
| `SDC_OVERLAY` | constraint files read after the SDC, for the fault runs |
| `NO_SPEF=1` | lets a level go without parasitics, for development only |
| `FLAT_TIMEOUT`, `FLAT_JOBS`, `FLAT_THREADS` | seconds a session may take (1200), sessions run at once (4), threads per session (1) |

A session passes when setup and hold WNS are at least 0 and no loaded net lacks parasitics. A driver alone on its net (an unused macro output or an unread input) has nothing to extract and is listed apart. Any warning or error in a session's log fails the check, because a constraint that names a missing object only warns. The table goes to standard output and `OUT/summary.txt`, which adds the five worst setup and hold paths of each session. The full reports are in `OUT/MODE_CORNER/`.

    ENGINE_NETLIST=build/fie_engine/6_final.v ENGINE_SPEF=build/fie_engine/6_final.spef \
    CLUSTER_NETLIST=build/fie_cluster/6_final.v CLUSTER_SPEF=build/fie_cluster/6_final.spef \
    OUT=build/checks/flat checks/timing/flat.sh

`bus_slack.py OUT` reads the worst setup and hold slack of every endpoint (`endpoints.txt`) and of the paths through each partition port group (`boundary.txt`) from those session folders, and prints them by top-level bus and by port group. The two corners of a mode must list the same endpoints; the modes may differ, since each `scan_out` port is an endpoint only in `shift` and its gate's input only in `func`, and a bus constrained only in `shift` (the scan chains) is listed as such. It exits 2 when a file is missing or cut short, when the corners of a mode disagree, or when a bus matches no endpoint, another count than the RTL gives, or no constrained endpoint in either mode, and 1 on a negative slack.

## SLVT share

`slvt.sh` counts the instances of standard cells by threshold flavour in each level and over the chip (the top's cells and four copies of the partition). Taps, fillers and decaps are left out. A share above 32% fails. The inputs are `ENGINE_NETLIST` and `CLUSTER_NETLIST`, or `ENGINE_ODB` and `CLUSTER_ODB`, from which a netlist is written into `OUT` (a temporary folder when unset).

## Outline and clock

`outline.tcl` reads `ENGINE_ODB` and `CLUSTER_ODB` and never writes them.

    ENGINE_ODB=build/fie_engine/6_final.odb CLUSTER_ODB=build/fie_cluster/6_final.odb \
    openroad -no_init -exit checks/timing/outline.tcl

| item | limit |
|---|---|
| partition outline | 148.6 x 192.2 um within 0.1 um |
| partition aspect | 1.3:1, long side north-south, within 0.05 |
| partition utilization | cells and macros over the core, 54% to 62% |
| top outline | 765 x 236 um within 0.1 um |
| top aspect | about 3:1, within 0.3 |
| partition order | `u_cluster0` to `u_cluster3` west to east, in one row |
| channels | more than 0 and at most 12 um between neighbours |
| die edges | at least 95 um west, 30 um east, 36 um south (the band) and 4 um north |

The 54% is the starting utilization of the plan. The upper bound allows the same 8 points for scan flops, taps, port buffers and repair as the flow's floorplan check, since the plan sets none. The top's utilization and the strip that the placed partition outline implies are reported without a limit.

The clock figures are taken at the slow corner, in `func`, with the partition's view `build/fie_cluster/views/fie_cluster_slow.lib` (or `CLUSTER_LIB`) and propagated clocks. Parasitics come from `ENGINE_SPEF` when it is set, and are estimated from placement otherwise. A pin's latency is the midpoint of its early and late arrival, and skew is the spread of those midpoints. The check reports the top's registers by clock, the macros' clock pins, and each partition's `clk` pin with its lead on the mean of the top's registers, without a limit.

## Faults

`selftest.sh` runs each check on the good input and on a bad one from faults/, and passes only if every bad input fails its check on the item that it targets. It needs the inputs of all three checks and `OUT`.

| fault | check | expected failure |
|---|---|---|
| `tight_clock.sdc` | `flat.sh` | `clk` keeps 30% of its period for setup, so `func` setup WNS at the slow corner falls below 0 and at least 500 ps below the good run |
| `slvt_swap.awk` | `slvt.sh` | every LVT logic cell of the partition becomes SLVT, so the partition's row fails |
| `move_cluster.tcl` | `outline.tcl` | `u_cluster2` moves 10 um east in memory, so the channel `u_cluster1-u_cluster2` widens by 10 um and fails |
