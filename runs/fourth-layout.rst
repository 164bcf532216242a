Fourth layout
=============

The fourth pass rebuilt the top from its floorplan (run top-route-5, commit
d86991f, 12 threads) with a new power grid, a new bump plan, a clock tree
balanced to its latest leaf and more room beside the feature buffers. The
partition was not rebuilt: no script that it uses changed.

Power grid and bump plan
------------------------

The first top sign-off read 45.6% on VDD and 52.7% on VSS at its worst
point, (163.3, 34.3) um. An estimate with flow/explore/ir_grid_estimate.tcl
rebuilt the grid of the new power-grid script on top-route-4's routed
database (signal wires left as they were), loaded each instance with its
power from that sign-off run and each partition with 72.24 mW, and fed the
rails at the points that flow/scripts/bump_sources.tcl prints. The figures
are estimates: the memories' power rests on their typical-only views, and
the layout is the old one.

The new grid has M7, M8 and M9 straps of 2.0 um (the technology's largest
width on M8 and M9), M7 on the 10.8 um pitch and M8 and M9 on 6 um. With
bumps on a 50 um grid, each feeding the straps under its 16 um pad:

.. list-table::
   :header-rows: 1

   * - where
     - VDD
     - VSS
   * - the band's top four rows under the partitions (y = 34.0 to 34.8 um)
     - 26.2%
     - 35.9%
   * - rows within 2 um above or below a feature buffer or the accumulator
     - up to 3.2%
     - up to 3.2%
   * - worst elsewhere: a partition's supply pins (``u_cluster1``, ``u_cluster2``)
     - 2.06%
     - 1.80%
   * - worst elsewhere, bumps on a 40 um grid
     - 1.74% (``u_cluster0``)
     - 1.70% (``u_cluster2``)

The band's top rows were the first sign-off's worst point too. The grid's
M5 and M6 straps stop 2 um from every macro (the halo that keeps them off
the partitions' south pins), and the keep-out left rows up to 1.08 um from
a macro, so those rows' rails had no via to a strap and were fed only along
their 18 nm rails from the channels. The floorplan now stops rows 2.43 um
(nine rows) above and below every macro, and the bump plan is a 40 um grid
of micro-bumps, VDD and VSS on alternate sites, each feeding the M9 straps
under its 16 um pad at points 2 um apart (Plan, Power and IR drop).

Clock tree
----------

The first sign-off failed port skew at the entry registers (102.8 ps at SS
against 50): the west block's leaves, on the longest branches, came up to
86 ps after the registers' mean. The clock-tree stage now brings the rest
of the tree to them: from the roots down, each tree buffer or clock gate
whose subtree is over 20 ps ahead of the latest leaf at SS (14 ps at FF)
gets BUFx4 delay buffers at its input. Scratch runs of the stage (4
threads), on top-route-4's placement (x1, x2) and on top-route-5's (x3 to
x5), against the stage as built in top-route-5:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - setup at SS (ps)
     - hold at FF (ps)
     - hold buffers
     - leaves against the mean, SS and FF (ps)
   * - top-cts-x1
     - target 10 ps below the latest leaf, three rounds
     - -32.5
     - +7.2
     - 3,876
     - -21.0 to +28.6
   * - top-cts-x2
     - target the latest leaf, four rounds
     - -32.6
     - +7.4
     - 1,911
     - -25.4 to +19.7
   * - top-route-5 (kept)
     - as x2, on the new floorplan
     - -22.3
     - +7.4
     - 3,455
     - -26.8 to +25.6
   * - top-cts-x3
     - entry registers held 30 ps before the rest
     - -28.7
     - +6.4
     - 3,369
     - -134.9 to +24.0
   * - top-cts-x4
     - target 15 ps after the latest leaf, fixed from the first round
     - -26.3
     - +7.8
     - 2,128
     - -13.8 to +28.3
   * - top-cts-x5
     - as built, with BUFx12 repeaters every 40 um
     - -47.4
     - +8.1
     - 2,348
     - -32.5 to +22.3

Leaves are those with four registers or more. In x3 the leaves that mix
entry and other registers could not be moved, and some came 135 ps early.
In every run the worst setup paths are ``in_data`` pins into the entry
registers through three or four hold buffers: the entry registers' leaves
come about 19 ps after the mean at FF and about 5 ps after at SS, so hold
at FF (input delay 0) needs about 40 ps there, which the RVT hold buffers
give at three times that at SS. x4 had 1,300 fewer hold buffers than the
kept tree, but not in the west column (about 1,500 in both), and 4 ps less
setup; it was not taken for this run.

Feature buffers
---------------

The feature buffers now stand 1.08 um apart (each one's ``rd_out[0]`` lies
48 nm above its bottom edge, and the three abutted joints each had an M4
spacing marker), and a 3 um hard blockage beside their pins, beyond the
keep-out and the rows' end caps, gives their wires room to turn. At the
clock-tree stage the west block's cells within 40 um of the core's west
edge (1,204) get two sites of padding on either side. Global placement
still packs the west block into a strip about 10 um wide beside the
blockage, with about 1,500 hold buffers there after the clock tree.

Top route 5
-----------

Run top-route-5 (d86991f, 12 threads): floorplan 8 s, power grid 200 s,
placement 165 s, clock tree 121 s, routing 6,275 s, final stage 112 s.
Global routing ended without overflow. After repair on global routes the
design read -39.5 ps setup at SS (TNS -131.2 ps) and +4.7 ps hold at FF.
Detailed routing came down 11,557 (first pass), 4,174, 3,200, 1,651, 1,080,
859, 738, 644, 516, 449, 281, 211, 158, 75, 66, 66, 9, 9 and 4 markers
(25 in top-route-4, 720 after its ECO). The four left lie at x = 44.6 to
46.6 um beside the feature buffers: three M3 spacings between signal wires
and a VSS shape, and one M2 short. Extracted, the routed top reads::

    slow    setup wns   -13.8 ps  tns    -173.9 ps  hold wns     6.5 ps
    fast    setup wns   143.3 ps  tns       0.0 ps  hold wns    -4.6 ps
    typical setup wns    89.1 ps  tns       0.0 ps  hold wns     4.6 ps

with 3 slew violations, left to the ECO stage. The final stage first
stopped on its row check (cells covered 167,659.5 of 169,794.4 um of rows):
the fan-out channel's hard blockage had kept the routing stage's fill out of
its rows. The top's final stage (flow/scripts/finish_top.tcl) now removes
the placement blockages of the routed database and fills those sites with
FILLER and FILLERxp5 cells (19,768), which hold no metal but their rails.

Second sign-off of the top
--------------------------

``signoff run signoff/fie_engine.toml -j 8`` on top-route-5's final
database (runs/signoff-fie_engine.txt, 2,447 s): 22 checks passed, among
them clocks' port skew, crossings, gatesim, equiv, mutants and power
(339.7 mW, an estimate); ir failed only on its pending row, which has been
removed. Its findings:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-4
     - top-route-5
   * - ir
     - 45.6% on VDD, 52.7% on VSS
     - 1.74% on VDD, 1.70% on VSS (limit 2%), worst at the partitions'
       supply pins; an estimate, as the memories' power is
   * - clocks
     - port skew 102.8 ps at SS
     - port skew passes; clock slew at TT 90.2 ps at
       ``accumulate_sum[0]_reg/CLK`` (limit 60), one of 4,905 pins: the
       register stands 125 um from its leaf buffer
   * - slack
     - -71.6 ps setup at SS, -6.5 ps hold at FF
     - -27.5 ps setup at SS on 87 endpoints (``in_data`` pins into the
       entry registers through hold buffers), -4.6 ps hold at FF on 6
       endpoints (into ``accumulate_sum[0]_reg``)
   * - electrical
     - 8 slews; 3 scan outputs without a port buffer
     - 3 slews (worst 335.2 ps at ``bcast_feat[265]_reg/D`` against 320)
   * - routing, lvs
     - 25 markers, 8 shorts
     - 4 markers, 1 short
   * - drc
     - 2 M4.AUX.3 markers
     - 142 M7.W.2 markers in the windows sampled: an M7 wire may be at
       most 640 nm wide, and the technology LEF's width table for M7 ends
       at 544 nm; the new grid's M7 straps are 2.0 um
   * - record
     - no row
     - no row (the top is recorded once it passes)

The ir figure rests on M7 straps that the deck does not allow, so the grid
is not done: M7 must go back to 0.544 um straps, more of them. The flow's
own drop estimate on this layout, with M7 straps of 0.544 um on a 5.4 um
pitch, is in the next section.

Legal M7 straps
---------------

flow/explore/ir_grid_estimate.tcl rebuilt the grid on top-route-5's routed
database with M7 straps of 0.544 um on a 5.4 um pitch (twice as many as the
first grid's, each within the width table), M8 and M9 as built, loaded each
instance with its power from the second sign-off and fed the rails at the
1,224 bump points a rail of a 40 um grid (flow/scripts/bump_sources.tcl on
that grid). Estimated drop: 1.43% on VDD (at ``u_cluster0``'s supply pins)
and 1.51% on VSS (at the accumulator's). The same estimator on
top-route-4's layout had given 1.74% and 1.70% for the 2.0 um M7 straps,
which the second sign-off then read exactly, so the estimator tracks the
check. The doubled M7 straps give the partitions' M6 pins twice as many via
arrays, which outweighs their narrower width. This grid is committed in
flow/scripts/pdn_top.tcl; the top is being rebuilt on it (run top-route-6),
and top-route-5 stays the top's last sign-off until that run is signed off.

Own checks
----------

On the second sign-off's netlists and parasitics (runs/checks-route5.txt):
SLVT share (0.33% in the top, 0.09% over the chip), outline and clocks,
latency in all four placements, and the scan shift through all 21 chains
pass. Flat timing across both levels fails: -32.9 ps setup in func at SS
and -4.6 ps hold at FF in both modes, the same paths as the sign-off's. The
four-state reset simulation fails as before: 20 of 21 scan outputs are
unknown after reset, since the chains end on data flops without a reset.

ECO stage on top-route-5
------------------------

The ECO stage (flow/scripts/eco.tcl, unchanged) ran in a scratch build on
top-route-5's routed database, on 6 threads beside the sign-off run, in
about 75 minutes (run top-eco-2). Repair on the extracted wires fixed 9
slews with 4 buffers, resized 40 cells for setup on 36 endpoints (36 cells
by threshold voltage) and added 38 hold buffers (37 endpoints); 25,651
cells were held and 48 nets routed again. Detailed routing came down 394,
166, 143, 4, 3, 3, 2, 2, 2, 2 and 0 markers. Extracted::

    slow  setup wns     5.4 ps  tns       0.0 ps  hold wns     9.2 ps
    fast  setup wns   149.4 ps  tns       0.0 ps  hold wns     3.6 ps
    slew violations 1, capacitance violations 0

With the column beside the feature buffers no longer packed, the stage now
converges, and the top's final stage reads its database by default (``make
gds ECO=0`` leaves it out). Its result was not signed off: top-route-5's
grid breaks M7.W.2 whatever the ECO does, so the next sign-off is of
top-route-6 with its ECO stage.

The flow's own figures read better than the sign-off's on top-route-5:
-13.8 against -27.5 ps setup at SS, on the same ``in_data`` paths. The
sign-off counts port budgets from the mean clock arrival over all registers
of the flat layout, the partitions' included, and the partitions' registers
come about 33 ps after the top's at SS (the outline check puts the
partitions' clock pins 200.6 ps before the top's mean; their own mean
latency is 234.1 ps), while the flow's constraints see only the top's
registers. The partitions' clock should come earlier by that much, or the
flow's margin on the ``in_`` and ``score_`` ports should cover it; neither
is done yet.

Top route 6 (running at the end of the pass)
--------------------------------------------

Run top-route-6 (the scripts of 822a12c, started from
the power grid on 12 threads; the ECO stage was not yet the default when
its make started) rebuilds the top on the legal M7 straps. Its placement
and clock tree read as top-route-5's (-22.3 ps setup at SS, +7.4 ps hold
at FF, 3,455 hold buffers), with ``accumulate_sum[0]_reg`` moved to a
nearer leaf. After repair on global routes it read -106.6 ps setup at SS
(TNS -2,061.1 ps) and +9.2 ps hold at FF: repair had reached +1.4 ps, and
the last incremental global route lost the rest (top-route-5: -39.5 ps at
the same point); the paths are not yet read. Detailed routing stood at 227
markers after its twelfth pass when this record was written. Its final
stage, ECO stage and sign-off are for the next pass.
