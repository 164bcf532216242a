Integration
===========

``fie_engine`` is a hard block that the chip places sixteen times. Each copy
holds the top's own logic with its four feature buffers and its accumulator
memory, and four copies of the hardened partition ``fie_cluster``
(``u_cluster0`` to ``u_cluster3`` from west to east). It is delivered as one
block with its supply grid up to M9. Its behaviour at the ports is given in
Interface and its design in Plan. This manual gives what the chip needs to
place, feed, clock, reset, time and test it.

Unless another run is named, figures come from the top's run
top-reset-3, built on the partition's run cluster-reset-3 (both from
commit ff97644), and from the sign-off of each. cluster-reset-3 and
top-reset-3 passed sign-off with ``--record`` (28 and 29 checks). This
build is release 1.1. The memories have typical-only views, and every
figure that rests on them is marked as an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value (top-reset-3)
   * - outline
     - 765.018 x 235.98 um, 180,528.9 um2
   * - rows
     - 1,597 rows of the site ``asap7sc7p5t`` (0.054 x 0.27 um), 1.08 um
       inside each edge of the outline
   * - partitions
     - four ``fie_cluster`` of 148.608 x 192.24 um in R0, lower left corners
       at x = 99.792, 260.352, 420.912 and 581.472 um, y = 36.0 um
   * - memories
     - four ``fakeram7_64x256`` at the west edge (MY), one
       ``fakeregfile_64x64`` at the east edge (R0)
   * - orientation
     - R0
   * - signal layers
     - M2 to M7, with M1 for cell pins only
   * - supply layers
     - M1, M2 and M5 to M9, with the supply pins on M9

All 377 signal pins lie on the outline, on the west, east and south edges.
The north edge has none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M6
     - ``in_valid``, ``in_ready``, ``in_kind``, ``in_last``,
       ``in_tag[15:0]``, ``in_data[255:0]`` (276 pins)
     - y = 1.488 to 234.448, ``in_data`` about 0.85 apart
   * - east
     - M6
     - ``score_valid``, ``score_ready``, ``score_tag[15:0]``,
       ``score_value[31:0]`` (50 pins)
     - y = 36.624 to 95.376
   * - south
     - M5 and M7 in turn
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in``,
       ``ring_shift``, ``ring_update``, ``ring_out``, ``scan_en``, then
       ``scan_in`` and ``scan_out`` of chains 16 to 20
     - x = 4.524 to 90.448, about 5 apart
   * - south
     - M7
     - ``clk``
     - x = 382.48
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 15, in pairs below the
       partition that holds the chain
     - x = 136.332 to 693.516

The pin shapes are 0.07 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032
x 0.07 um on M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - use in the engine
   * - M1
     - vertical
     - 0.036
     - cell pins, rails
   * - M2
     - horizontal
     - 0.036
     - signals, rails
   * - M3
     - vertical
     - 0.036
     - signals
   * - M4
     - horizontal
     - 0.048
     - signals
   * - M5
     - vertical
     - 0.048
     - signals, straps, south pins
   * - M6
     - horizontal
     - 0.064
     - signals, straps, west and east pins, the partitions' supply pins
   * - M7
     - vertical
     - 0.064
     - signals of the top only, straps, south pins
   * - M8
     - horizontal
     - 0.080
     - straps only
   * - M9
     - vertical
     - 0.080
     - straps only, supply pins

The engine was placed, routed and signed off in R0 only. Its abstract states
no symmetry, so a placer takes it in R0. A rotation by 90 degrees is ruled
out by the fixed direction of every layer. A mirrored copy keeps the
directions, but it moves the pins and straps against the chip's tracks and
bump map, and no mirrored copy has been analysed.

The abstract that ``make handoff`` wrote for top-reset-3 blocks M1 to M9
over the full width from the south edge to 1.06 um below the north edge. The chip therefore routes nothing across the engine and
meets it only at its pins and its M9 straps. The engine's rows and cells
stop 1.08 um inside the outline, while its pins sit on the outline itself.
The chip's own straps should stop at least 2.0 um from the outline, the
halo that the engine keeps around each partition so that its straps stay
clear of the pins. The 276 ingest pins, about 0.85 um apart on the west
edge, need room for their wires beside that edge.

Supply
------

Straps
~~~~~~

The top's grid runs M1 and M2 rails and M5 and M6 straps in its own rows,
and M7 straps over the whole block, onto the partitions' M6 supply pins.
Above them lies an M8 and M9 mesh, and its M9 straps are the block's supply
pins. Positions are strap centres from the lower left corner of the outline.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch a net (um)
     - first VSS centre (um)
     - first VDD centre (um)
     - straps a net
   * - M7
     - vertical
     - 0.544
     - 5.4
     - x = 3.08
     - x = 3.72
     - 141
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - y = 2.08
     - y = 5.08
     - 39
   * - M9
     - vertical
     - 2.0
     - 6.0
     - x = 2.08
     - x = 5.08
     - 127

The M8 and M9 straps are as wide as the technology allows, and each M9
strap runs 233.838 um from south to north. M7 straps are held to
0.544 um by the technology's width table.

Bump sites
~~~~~~~~~~

The drop figures assume the package's micro-bumps on a 40 um grid centred
on the block, 20 columns by 6 rows. Site (i, j) stands at x = 2.509 + 40i um
and y = 17.99 + 40j um, and carries VDD where i + j is even and VSS where it
is odd. Each bump feeds the M9 straps of its net whose centres lie within 8
um of its own (its 16 um pad), at eight points from 7 um below to 7 um above
its centre, 2 um apart. That gives 60 bumps and 1,224 source points a net.

The figures hold for the chip only where its bump map puts a bump of the
same net on each of these sites of every copy. On a chip-wide 40 um grid of
alternating bumps, each copy's origin therefore stands 2.509 um west and
17.99 um south of a VDD site.

Static drop
~~~~~~~~~~~

The specification allows 3% of the supply on each rail and shares it as
1.0% in the partition and 2.0% in the top, since the drops of the two levels
add. The partition's analysis feeds it at its 36 M6 pin shapes a net, and
the top's analysis at the bump points, both as ideal sources.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - limit
     - VDD
     - VSS
     - worst point
   * - ``fie_cluster``
     - cluster-reset-3
     - 1.0%
     - 0.81% (5.65 mV)
     - 0.56% (3.89 mV)
     - ``u_index_mem.u_rf2.u_macro`` on VDD, ``clkbuf_macro_3`` on VSS
   * - ``fie_engine``
     - top-reset-3
     - 2.0%
     - 1.44% (10.1 mV)
     - 1.69% (11.8 mV)
     - ``u_accumulator.u_scores.u_macro`` at (759.758, 49.92) um on both
   * - sum of the worst points
     -
     - 3.0%
     - 2.25%
     - 2.24%
     -

The sum overstates the drop, because the top's worst point lies at the
accumulator on the east edge, outside the partitions. The figures leave out
the package, the bumps and the chip's own grid. All of them are estimates,
since the memories' power is taken as 1.5 mW a ``fakeram7_64x256`` and 0.6
mW a register file rather than from their views. On the workload bench at
TT the engine draws 320.5 mW (top-reset-3 sign-off, an estimate for the
same reason), about 0.46 A a rail at 0.7 V.

Clocks
------

Insertion delay
~~~~~~~~~~~~~~~

A register's insertion delay is the midpoint of its early and late arrival
of the rising edge at its clock pin, counted from the clock port with the
SDC's derates and the BUFx4 driver that it puts on the port. It was measured
on sign-off's final netlists and extracted parasitics of top-reset-3 and
cluster-reset-3, with the partitions linked flat, in ``func``, in one
session a corner. Every register of both levels is a rising-edge scan flop.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - top registers
     - min (ps)
     - mean (ps)
     - max (ps)
     - partition registers, min / mean / max (ps)
   * - SS
     - ``clk``
     - 4,781
     - 510.3
     - 552.2
     - 610.4
     - 548.0 / 575.6 / 614.0
   * - TT
     - ``clk``
     - 4,781
     - 389.1
     - 419.8
     - 475.3
     - 418.0 / 440.7 / 471.3
   * - FF
     - ``clk``
     - 4,781
     - 314.5
     - 343.6
     - 400.6
     - 342.5 / 362.4 / 388.2
   * - SS
     - ``ring_clk``
     - 125
     - 436.7
     - 476.1
     - 490.6
     -
   * - TT
     - ``ring_clk``
     - 125
     - 343.8
     - 372.9
     - 383.9
     -
   * - FF
     - ``ring_clk``
     - 125
     - 292.3
     - 315.5
     - 324.4
     -

The partition registers are the 4 x 1,199 flops of the four copies, which
the top's tree reaches through each partition's ``clk`` pin early by the
partition's own insertion delay. The top registers' means agree with the
clock arrival that sign-off reports for the same build to 0.1 ps. The
memories' clock pins come earlier, at 520.6 ps on average at SS, and their
figures are estimates.

What the chip balances
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival at the top's registers, at each
corner, and sign-off times them the same way. The chip's registers on the
engine's port paths must therefore see their edge when the engine's
registers see it on average. That puts the engine's ``clk`` pin early by
552.2 ps at SS, 419.8 ps at TT and 343.6 ps at FF, and its ``ring_clk`` pin
early by 476.1, 372.9 and 315.5 ps. The insertion delay is not taken out of
a port budget. A difference between the chip's edge and this mean comes out
of the chip's share of the budget, and it must be checked at every corner,
because the engine's delay grows 1.61 times from FF to SS and the chip's own
tree need not.

The registers on port paths stand within 41.9 ps of the mean at SS, 38.7 ps
at TT and 46.4 ps at FF (610 port registers on ``clk``, sign-off limit 50
ps). The worst clock slew at a register is 37.4 ps at TT.

Measurement
~~~~~~~~~~~

flow/scripts/clock_insertion.sh runs flow/scripts/clock_insertion.tcl in
``sta``, one session a corner on one thread. On top-reset-3, beside the
top's sign-off run, the three sessions took 129 s together. It writes a
table to standard output and to ``OUT/summary.txt``, and the result of each
corner to ``OUT/CORNER/result.txt``.

.. code-block:: text

   ENGINE_NETLIST=build/signoff/fie_engine/layout/final.v \
   CLUSTER_NETLIST=build/signoff/fie_cluster/layout/final.v \
   ENGINE_SPEF_DIR=build/signoff/fie_engine/parasitics \
   CLUSTER_SPEF_DIR=build/signoff/fie_cluster/parasitics \
   OUT=build/checks/clock_insertion flow/scripts/clock_insertion.sh

.. list-table::
   :header-rows: 1

   * - variable
     - content
   * - ``ENGINE_NETLIST``, ``CLUSTER_NETLIST``
     - final gate-level netlists of both levels
   * - ``ENGINE_SPEF_DIR``, ``CLUSTER_SPEF_DIR``
     - folders that hold one SPEF a corner, named ``slow.spef`` or
       ``SS.spef`` and so on
   * - ``OUT``
     - output folder
   * - ``INSERTION_CORNERS``, ``INSERTION_CLOCKS``
     - ``slow typical fast`` and ``clk ring_clk`` unless set
   * - ``INSERTION_OVERLAY``
     - constraint files read after the SDC
   * - ``INSERTION_TIMEOUT``
     - seconds a session may take (1800)

The script exits 0 with figures for every clock and corner. It exits 1 when
a session stops, logs a warning or an error, leaves a register without a
clock arrival or gives a clock no arrival at a register of the top. It exits
2 when a tool or an input is missing.

Resets
------

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer (``fie_sync``) in both domains and then acts synchronously, and
no flip-flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizers
     - minimum assertion
     - first edges
   * - ``rst_n``
     - ``u_reset_sync`` in ``clk``, ``u_reset_to_ring`` in ``ring_clk``
     - 50 ns
     - ``in_ready`` and ``score_valid`` are low as sampled at the fourth
       rising ``clk`` edge at which ``rst_n`` is sampled low and at every
       later edge, until the domain leaves reset and an update has enabled
       it. A transfer at the first three of those edges is lost.
   * - ``ring_rst_n``
     - ``u_ring_reset_sync`` in ``ring_clk``, ``u_ring_reset_to_clk`` in
       ``clk``
     - 50 ns
     - the ring domain leaves reset at the third rising ``ring_clk`` edge
       after the release, for a release at least 1 ns before an edge, and
       a shift or update at the first two edges is ignored

The 50 ns are five ring periods and count edges of both clocks (Plan,
section Resets). Both clocks run without stopping in ``func``. After both
resets the engine stays disabled until the first ring update with
``enable`` = 1. The partitions' ``rst_n`` is driven from a register of the
top and is not a chip pin. The SDC bounds each reset pin to the first stages
of its two synchronizers by 1 ns without clock latency and checks no hold,
so the chip may assert and release either reset at any time.

Port budgets
------------

The SDC of each mode places every input and output delay against the
register nearest the top registers' mean arrival, as sign-off timed it, one
corner a session. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs
load 5 fF. Uncertainty is 30 ps for setup and 8 ps for hold. ``clk`` has a
period of 1 ns in ``func`` and 10 ns in ``shift``, and ``ring_clk`` 10 ns in
both.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max / min (ps)
     - left to the engine in ``func`` (ps)
   * - ``in_valid``, ``in_data``, ``in_kind``, ``in_tag``, ``in_last``
     - ``clk``
     - input 650 / 0
     - 320
   * - ``in_ready``
     - ``clk``
     - output 650 / 0
     - 320
   * - ``score_ready``
     - ``clk``
     - input 450 / 0
     - 520
   * - ``score_valid``, ``score_value``, ``score_tag``
     - ``clk``
     - output 450 / 0
     - 520
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - input 5,000 / 0
     - 4,970
   * - ``ring_out``
     - ``ring_clk``
     - output 5,000 / 0
     - 4,970
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 350 / 0
     - 620
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 5,000 / 0
     - 4,970
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1,000 to the first synchronizer stages, no hold
     -

A minimum delay of 0 means that the chip may change an input at the mean
clock edge of the engine's registers and no earlier. ``scan_en`` is not
timed. It is held at 0 in ``func`` and at 1 in ``shift``, and the chip
changes it only between modes. ``ring_out`` comes straight from a register
and feeds ``ring_in`` of the next engine along the card's ring.

.. list-table::
   :header-rows: 1

   * - check at sign-off (top-reset-3)
     - worst slack (ps)
     - corner
     - path
   * - input setup
     - +11.2
     - SS
     - ``in_data[159]`` to ``u_ingest.entry_data[415]_reg``
   * - output setup
     - +97.2
     - SS
     - ``u_cluster2/scan_out[0]`` to ``scan_out[8]``
   * - input hold
     - +10.6
     - FF
     - ``score_ready`` to ``u_score_out.entry_count[0]_reg``; the worst
       ``in_`` port +10.9, ``in_data[200]`` to
       ``u_ingest.entry_data[200]_reg``
   * - output hold
     - +69.9
     - FF
     - to ``score_value[8]``
   * - setup in ``shift``
     - +275.0
     - SS
     - ``ring_rst_n`` to ``u_ring_reset_sync.meta_reg``

The project's flat timing of the engine with its four partitions, on the
same netlists and parasitics, closes with +10.3 ps of setup at SS and
+6.17 ps of hold at FF (own checks on top-reset-3), with the port
budgets counted from the top's registers as here.

Scan
----

Scan is full, and chains are kept per clock. In ``shift`` ``scan_en`` is 1
and both clocks run at 100 MHz. Each partition holds four chains, and the
top five of its own.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock
     - flops a chain
   * - [4c+3:4c], c = 0 to 3
     - the four chains of ``u_cluster{c}``
     - ``clk``
     - 299, 300, 300, 300
   * - [19:16]
     - top
     - ``clk``
     - 1,195, 1,195, 1,195, 1,196
   * - [20]
     - top
     - ``ring_clk``
     - 125

The counts are those of the stitch reports of cluster-reset-3 and
top-reset-3, 9,702 flops in all. The longest chain takes 1,196 shift cycles.

In the flow as it stands, each ``scan_out`` is its chain's last output gated
by ``scan_en``, through one ``AND2x2_ASAP7_75t_L`` beside its pin in the
level that stitches the chain. With ``scan_en`` low every ``scan_out`` is 0,
from reset on, and holds still in ``func``. In ``shift`` the gate passes the
chain and adds one gate delay. The netlists of top-closure-4 and
cluster-closure-3 carry the 21 gates, five in the top and four in each
partition. The project's four-state reset simulation of them finds every
``scan_out`` known in every sample and 0 at the end, and its scan
simulation shifts all 21 chains.

Estimates
---------

The three memories (``fakeram7_64x256``, ``fakeregfile_64x64`` and
``fakeregfile_128x64``) have a typical view only, which every corner reads.
Both levels time them with twice the derate of the cells (0.90 early,
1.10 late). The following rest on those views and are estimates:

* every path that starts or ends at a memory, in both levels
* the memories' clock pin figures under Clocks
* the power and all static drop figures, through the fixed memory power
  figures
* the minimum period check at the memories' clock pins (+843 ps at the
  accumulator's ``rclk``)

The port paths of the sign-off table above, the register insertion delays
and the port skew do not pass through a memory.

Views and rebuild
-----------------

From a checkout, ``make signoff`` rebuilds both levels to GDS, the partition
on 12 threads and the top on 14, runs sign-off on ``fie_cluster`` and then
on ``fie_engine``, and runs the project's own checks on the signed-off
netlists and parasitics. ``make handoff`` then builds the views of both
levels into ``build/handoff/`` and reads them back (Hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the final layout of the level
   * - LEF
     - the abstract, with every layer that the level uses blocked
   * - Liberty
     - slow, typical and fast, each partition by its own view at the corner,
       with the SDC's derates in the setup and hold arcs
   * - netlist
     - the final gate-level netlist, and for the engine one file that
       joins both levels
   * - SPEF
     - sign-off's extraction at slow, typical and fast
   * - SDC
     - ``func`` and ``shift``, with every value resolved

``write_timing_model`` sets the SDC's derates aside, and a level above
derates only the delay arcs of a view, so flow/scripts/views.tcl times each
input's worst setup and hold check again under the derates (5%, and 10% on
the typical-only memories) and writes that margin into the arc. Through its
view under the global derates, a level's inputs then time as its netlist
does, and ``make handoff`` holds each view to its netlist within 5 ps. A
view has one clock-to-output arc, the late one, which a level above derates
to 0.95 for the early arrival. At the partition's outputs that early arrival
is up to 8.7 ps later than the netlist's at FF and 19.8 ps at SS
(cluster-reset-3), and at the engine's outputs up to 15.1 ps at FF and
24.5 ps at SS (top-reset-3, at ``score_valid``). Hold from a view's outputs
therefore reads optimistic by as much, and the chip must check it flat or
keep that much margin.

The kit's extraction rules hold one set of RC values, so the three SPEF
files of a level carry the same wires. The top's routing stage does not
repeat its result on the same thread count: three routes of release 1.1's
inputs (top-reset-1 to top-reset-3) differed by 12.5 ps of setup at SS once
routed, and the final stage lifts the hold misses that follow. top-reset-1
and top-reset-3 passed sign-off with +9.65 and +10.5 ps of setup and +0.75
and +6.2 ps of hold. The clock insertion delays above were measured for this manual
with flow/scripts/clock_insertion.sh. ``make handoff`` ran on top-reset-3
and cluster-reset-3 after ``make signoff`` and passed, and the abstract
under Outline and pins matches its LEF.
