Third layout
============

The third pass rebuilt both levels from a clean checkout on a new machine of
the same kind, on 12 threads throughout (the partition's run cluster-route-4
had used 4), and took the top through its final stage and GDS to its first
full sign-off run.

Partition rebuilt
-----------------

Run cluster-route-5 (scripts of 65454c4 and a6b825d, which change only
top-level scripts) rebuilt ``fie_cluster`` from synthesis in 25 minutes:
detailed routing took 1,182 s and ended with 0 markers. The figures equal
cluster-route-4's to the last digit: +204.7 ps setup at SS, +13.6 ps hold at
FF, 1,199 registers at 205.9 to 251.0 ps (mean 234.1 ps) at SS. Its LEF and
timing views were rewritten by the flow, one corner a session. ``signoff
run signoff/fie_cluster.toml`` gave SIGNOFF PASS with 28 checks passed; its
record check compared all 15 figures with runs/signoff.csv and found them
equal (runs/signoff-fie_cluster.txt).

Top clock tree: repeaters on long connections
---------------------------------------------

The tree builder's buffers that it meant to stand over a partition are
legalized into the band, the west block or the east end, far from their
loads. The clock-tree stage now puts a BUFx8 every 80 um on every clock
connection longer than 100 um (24 repeaters), east-west first. Both trees
were built from the same placement (run top-route-4, 12 threads for the
stage in the main build, 4 in a scratch build of the previous script):

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
     - hold buffers
   * - previous script (no repeaters)
     - -42.6
     - -633.5
     - -36.6
     - 39, then RSZ-0064
   * - repeaters every 80 um over 100 um
     - -31.2
     - -411.6
     - +7.8
     - 3,067
   * - repeaters every 150 um over 150 um (scratch)
     - -42.5
     - -636.4
     - -36.6
     - 39 (no connection was long enough)

The kept tree's leaves of the west block now come late at both corners:
the latest, ``clkbuf_leaf_57_clk_regs`` with 12 entry registers at (31.6,
227.5) um, is 85.8 ps after the registers' mean at SS and 65.1 ps at FF
(``cts_leaves.rpt``). Hold repair on the ingest's inputs then converged,
with 3,067 buffers.

One more tree was tried afterwards in a scratch build (a script variant not
kept): leaves over 25 ps late at both corners (33 of them) were moved up
their branch to the net whose arrival at SS took the lateness off, and the
new long connections got repeaters again (32). The west block's leaves came
out as late as before (the latest 96.3 ps at SS, 67.6 ps at FF), and setup at
SS fell to -44.8 ps (TNS -559.4 ps): what the move saves in buffer levels,
the repeaters on the longer connection give back. The west block's
registers lie up to about 580 um (Manhattan) from the clock port in the
middle of the south edge and the east end's about 400 um, farther than most
of the band's registers, and their leaves stay late however their branch is
built; balancing them means delaying the rest of the tree.

Top route 4
-----------

Run top-route-4 (a6b825d, 12 threads). Global routing ended without
overflow (M2 24.1% used, the busiest layer). Repair on global routes with
the 30% slew and capacitance margin fixed 600 slew violations with 768
buffers; setup repair then reached +0.3 ps and hold repair stopped with
RSZ-0064 after 3 buffers. After the last incremental global route the
design read -72.6 ps setup at SS (TNS -701.3 ps) and +0.1 ps hold at FF. A
scratch rerun of the stage from the same clock-tree database gave the same
figures. The failing paths all run from ``in_data`` pins into the ingest's
entry registers through up to six hold buffers (23 endpoints).

Detailed routing took 6,978 s for its 18 passes and came down 13,892 (first
pass), 4,663, 3,951, 1,760, ... 470, 416, 335, 206, 132, 129, 122, 75, 69,
62 and 25 markers. Extracted, the routed top reads::

    slow    setup wns   -71.6 ps  tns   -2273.5 ps  hold wns   -11.4 ps
    fast    setup wns   119.1 ps  tns       0.0 ps  hold wns   -19.9 ps
    typical setup wns    61.1 ps  tns       0.0 ps  hold wns   -14.5 ps

The final stage found 8 slew violations (worst 353.7 ps at ``place14713/A``
against 320 ps; 110 in top-route-3 with the 15% margin), and, since the top
now leaves them to its ECO stage, kept the routed wires. The top's first
GDS was streamed from this database.
The GDS was first streamed by the flow's own script (``flow/scripts/gds.py``),
run by hand with the stage's settings, because the make target by then
included the new ECO stage; once that stage became opt-in (``ECO=1``),
``make gds`` reran only the GDS stage on the same final database. That script first stopped on the empty memory
cells inside the partition's GDS (``fakeregfile_128x64``); it now also
accepts the cells that are empty inside a partition's own GDS.

First sign-off of the top
-------------------------

``signoff run signoff/fie_engine.toml`` on top-route-4's final database
(runs/signoff-fie_engine.txt as of 530a43d, 2,141 s with 8 jobs): 21 checks passed,
among them equiv, rtl, gatesim (24 items), bench, coverage, mutants,
structure, grid, parasitics, corners, macros, power (342.4 mW, an estimate),
levels and lock. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
   * - crossings
     - 37 crossings without an entry
     - the top's ``[[crossing]]`` entries named only the resets. A
       synchroniser entry and a qualified entry (the shadow copy) were added;
       ``signoff run --only crossings`` then passed 5 of 5 items
   * - routing, lvs, drc
     - 25 router markers, 8 of them shorts on M2 and M4, and 2 M4.AUX.3
       markers at one of them
     - all at x = 39 to 45 um, where the ingest's entry registers and their
       3,067 hold buffers meet the feature buffers' pins
   * - slack
     - -71.6 ps setup at SS, -6.5 ps hold at FF
     - ``u_ingest.read_pointer_reg`` to the write data of
       ``u_bank0_low``, and ``in_data`` pins through hold buffers
   * - electrical
     - 8 slews over 320 ps; ``scan_out[16]`` to ``[18]`` meet logic
       without a port buffer
     - the scan loops dealt at the clock tree end on a flop whose QN also
       feeds the next flop's logic
   * - clocks
     - port skew 102.8 ps at SS (limit 50), 119 of 610 port registers
     - the west block's leaves, up to 86 ps after the registers' mean
   * - ir
     - 45.6% drop on VDD, 52.7% on VSS (limit 2%)
     - see below
   * - record
     - no row for ``fie_engine`` in runs/signoff.csv
     - the top is recorded once it passes

Own checks on the signed-off netlists and parasitics (runs/checks-route4.txt):
scan shift through all 21 chains, latency (4 and 4 edges in all four
placements, 64 scores right), SLVT share (0.50% in the top, 0.14% over the
chip) and outline pass. Flat timing fails: -85.7 ps setup in func at SS and
-2.7 ps hold in func at FF (-2.2 ps in shift). The four-state simulation
fails as before: 20 of 21 scan outputs are unknown after reset.

Top IR drop
-----------

The sign-off analysis feeds each rail at the bump points of the plan, 150 um
apart with VDD and VSS on alternate sites, through M7 to M9 straps of 0.544
and 1.6 um that it reads at 0.4 ohm a square. The voltage is low over the
whole die (median 0.554 V on VDD, 21% down), not only in one region, so the
upper grid and the bump plan are too thin for the 342 mW of the die, and
not a missing via. An exploration with flow/explore/ir_upper_grid.tcl on the
same database (only the partitions drawing current, straps widened in place
with their vias as built, so these are estimates for comparison) read on
VDD:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps (um)
     - M7 straps (um)
     - bump pitch (um)
     - drop
   * - 1.6 (as built)
     - 0.544
     - 150
     - 24.8%
   * - 1.6
     - 0.544
     - 50
     - 6.2%
   * - 8
     - 0.544
     - 150
     - 8.7%
   * - 8
     - 0.544
     - 50
     - 3.3%
   * - 8
     - 2.0
     - 75
     - 4.8%
   * - 8
     - 2.0
     - 50
     - 2.8%
   * - 8
     - 4.0
     - 50
     - 2.7%

Neither wider straps nor denser bumps alone come near 2%. The technology
LEF, however, caps M8 and M9 at 2.0 um (MAXWIDTH, with 1.0 um spacing from
1.0 um width), so the 8 um rows show only the direction. A buildable grid
was then made by the power-grid stage alone, in a scratch build from the
same floorplan: M7 straps of 2.0 um at 1.0 um spacing on the 10.8 um pitch,
and M8 and M9 straps of 2.0 um at 1.0 um spacing on a 6.0 um pitch, with
pdngen's own via arrays; both nets connected (PSM-0040). The same estimate
on the power-grid databases, where the grid as built reads 24.8% and 6.2%
as on the final one:

.. list-table::
   :header-rows: 1

   * - grid
     - bump pitch (um)
     - drop
   * - as built
     - 150
     - 24.8%
   * - as built
     - 50
     - 6.2%
   * - 2.0 um straps, M8 and M9 on 6.0 um
     - 150
     - 7.5%
   * - 2.0 um straps, M8 and M9 on 6.0 um
     - 75
     - 2.9%
   * - 2.0 um straps, M8 and M9 on 6.0 um
     - 50
     - 2.3%

In these runs the lowest voltage is the partitions' own node (0.6836 V at
50 um); the top's cells stay above 0.6935 V (0.9%). The estimate feeds each
bump through one strap, where a 16 um pad covers two or three straps of its
net, and leaves the top's cells out. The next top grid is this one, with the
bump pitch of the plan revisited; the top must be rebuilt from its power
grid.

ECO stage
---------

The ECO stage (flow/scripts/eco.tcl) ran in a scratch build on
top-route-4's routed database, on 6 threads beside the sign-off run. It
buffered ``scan_out[16]`` to ``[19]``, repaired 33 slews with 27 buffers,
took setup at SS from -71.6 to +5.7 ps by resizing 65 cells, and hold
repair added 107 buffers and stopped with RSZ-0064 at -5.6 ps within its
5 ps margin; 27,696 cells were held and 192 nets routed again. Detailed
routing then read 3,862 and 780 markers in its first two passes, stopped on
two scan-enable pins without an access point (DRT-1231), destroyed their
ten nets and started again at 4,604 markers. Its 20 passes came down 1,497,
1,334, 986, 844, 827, 803, 787 ... 733, 728, 721 and 720 (about 70
minutes on 6 threads). Extracted, the ECO's database (run top-eco-1, not
taken) reads::

    slow  setup wns   -41.7 ps  tns    -796.1 ps  hold wns    18.9 ps
    fast  setup wns   101.9 ps  tns       0.0 ps  hold wns    -3.0 ps
    slew violations 8, capacitance violations 0

so the repair gained 30 ps of setup at SS and 17 ps of hold at FF, left 8
slews on the rewired nets, and cost 695 router markers, in the same crowded
columns beside the feature buffers where the routing stage left its 25. The
stage is kept in the flow, but its result was not taken: the top's final
database, GDS and sign-off run stay those of top-route-4 before the ECO. Its
route has to touch fewer cells in that column (the 107 hold buffers and
the resized cells there), or the column needs room, before it serves.
