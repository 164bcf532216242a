Seventh layout
==============

The seventh pass rebuilt the top from its clock tree, to take on what
top-route-8's sign-off left open: setup at SS, hold at FF, slew in the
band, clock slew at TT and port skew. The partition was not rebuilt: no
script that it uses changed.

Diagnosis on top-route-8
------------------------

Scratch sessions on top-route-8's final database with its extracted
parasitics, cell places read from the database:

* ``u_ingest.read_pointer_reg`` into ``u_feature_buffer.u_bank1_low``
  ``wd_in[71]`` (-57.1 ps): the write-data mux's OAI21 at (53.0, 91.5) um
  drove a buffer at (47.2, 1.4) um, then one at (50.7, 85.6) um, then one
  at (55.9, 225.2) um, for a memory pin at about y = 155 um.
* ``in_data[251]`` (-42.7 ps): pin at (0, 232) um, first buffer at
  (162.3, 231.4) um, second at (96.6, 163.3) um, loads at (54, 103) um.
* On the clock-tree database 290 buffers stood more than 20 um outside the
  box of their driver and load pins, the worst 118.1 um.
* Slew: ``bcast_feat[291]_reg/D`` (612.3 ps) hung on a BUFx3 at x = 392 um
  driving loads at x = 501 and 656 um. Setup repair on global routes had
  removed 26 buffers (``RSZ-0059``), and nothing repaired slew after it.
* Clock slew at TT: ``clkbuf_leaf_32_u_s1_3.feat_clk`` at x = 537 um drove
  nine registers from x = 472 to 605 um and a repeater, with 35 fF of wire.
  The driver's slew was 49 ps, and the farthest pins had 119 ps.
* Port skew at SS: ``u_ingest.arrival_valid_reg`` hung on
  ``clknet_4_0__leaf_clk_regs``, a net of the tree's fourth level, beside
  the leaf stages' buffers, so it was clocked a leaf stage early.
* Port skew at FF: the score registers came 6.0 to 54.1 ps after the mean
  at FF (-1.7 to 29.0 ps at SS). Against the clock-tree stage's estimates,
  the routed east trunk (``wire16427``, ``wire16426``) came about 39 ps
  later at FF, while the mean moved 9 ps.

Fixes
-----

010a246:

* flow/scripts/detours.tcl: every buffer or inverter more than 20 um
  outside the box of its pins goes to the nearest point of that box, before
  global routing and before each legalization of the routing stage (on the
  clock-tree database, one round and a legalization left 6 buffers 20 to
  24.8 um outside and none over 50 um).
* Setup repair keeps its buffers (``-skip_buffer_removal``), and slew and
  capacitance are repaired once more after the last timing repair.
* Clock tree: a register on a net of the tree's upper levels moves to the
  nearest leaf within 60 um behind the same gate. A leaf whose farthest
  sink is more than 40 um from its buffer is split in two at its sinks'
  middle x.

Top route 9
-----------

Run top-route-9 (010a246, 14 threads, ``make LEVEL=fie_engine ECO=0 gds``
from the clock tree):

* clock tree: 1 register moved from an upper net, 4 leaves split; -65.0 ps
  setup at SS, +8.0 ps hold at FF (top-route-8: -67.1 and +8.5);
* 290 buffers brought back before global routing;
* global routes, after repair: 0.0 ps setup at SS and +7.7 ps hold at FF
  (top-route-8: -60.9 and -0.6);
* detailed routing: no marker left, routing stage 3,120 s;
* extracted: -56.6 ps setup at SS (TNS -1,221.4 ps), -9.6 ps hold at FF.

``signoff run signoff/fie_engine.toml --only clocks,slack,electrical``
(its own extraction):

* slack: -56.6 ps setup at SS, the same ``read_pointer_reg`` path, now
  through buffers at their places (36 endpoints, 0.297 ns in all). Hold:
  -13.1 ps at FF on 64 endpoints, -9.6 ps at SS, ``in_tag[5]`` into
  ``u_ingest.entry_tag[5]_reg``.
* electrical: 11 slews over 320 ps at SS, worst 375.6 ps at
  ``place14198/A`` (top-route-8: 14, worst 612.3 ps).
* clocks: clock slew at TT 107.1 ps at ``bcast_feat[73]_reg/CLK``, 4 pins
  (top-route-8: 10). A split half, ``clksplit_3``, still drove registers at
  x = 447 and 535 um. Port skew at SS passes. Port skew at FF is 54.0 ps
  at ``score_value[16]_reg``, 39 of 608 port registers over.

Global routes against extraction
--------------------------------

The same final database, timed once on its extraction and once on a new
global route of it (scratch run, 4,789 register clock pins):

* clock arrivals: the global-route estimate is later than the extraction,
  on average 34.8 ps at SS (0.0 to 55.3) and 19.7 ps at FF (-0.2 to 35.2);
* ``read_pointer_reg`` to ``wd_in[71]``: +17.2 ps on global routes and
  -56.6 ps extracted. The data path is 56 ps slower extracted. The extracted
  wire capacitance is higher: 13.7 against 11.0 fF on ``net11173``, 25.9
  against 21.1 on ``net15414``, 29.5 against 24.4 on ``net13368``. The
  memory's clock also comes 42 ps earlier extracted, against 25 ps for the
  launching register;
* ``in_tag[5]`` hold at FF: +27.3 ps on global routes, -3.6 ps extracted
  (routing stage's extraction).

Repair on global routes therefore leaves setup on long signal wires and
hold at the ``in_`` ports short by 20 to 70 ps.

Top route 10 (failed)
---------------------

Top-route-9's flow, plus flow/scripts/port_skew.tcl on global routes, in a
separate work tree with 7 threads. It stopped after the port-skew pass had
moved 40 registers::

    [ERROR EST-0104] inconsistent parasitics state
    Error: route_top.tcl, 81 EST-0104

The moved clock pins had not been routed again. A scratch run on the
clock-tree database passed the next estimate with the pass between
``global_route -start_incremental`` and ``-end_incremental``.

Top route 11 (failed twice)
---------------------------

The working tree after 010a246, 14 threads, with these changes:

* the leaf split repeated up to four passes (7 leaves split);
* the port-skew pass on global routes, between incremental global routes;
* a second minimum input delay of -22 ps at the ``in_`` ports, for the
  flow's repairs only;
* slew and capacitance margins of 45%;
* threshold swaps in the final stage.

Both starts stopped in the electrical repair after the port-skew pass:
first with the incremental global routes around the pass, then with a full
global route after it::

    port skew: 598 port registers, 40 over 40 ps off the mean, 40 moved
    [ERROR EST-0104] inconsistent parasitics state
    Error: route_top.tcl, 107 EST-0104

The pass moved to the clock-tree stage, on that stage's estimates and
with a limit of 20 ps.

Top route 12
------------

Run top-route-12 (d2c3122, 14 threads, ``make LEVEL=fie_engine gds``
from the clock tree; the ECO stage is now off unless ``ECO=1``):

* clock tree: 1 register moved off an upper net, 7 leaves split over three
  passes, and 116 port registers moved to a nearer leaf (76 entry
  registers, 28 ``score_value`` and 12 ``score_tag`` registers); -65.0 ps
  setup at SS, +8.0 ps hold at FF, 3,328 hold buffers;
* routing stage: 290 buffers brought back before global routing. The
  electrical repair with 45% margins found 1,543 slews and put 2,351
  buffers in 1,379 nets (top-route-9: 1,042 in 643 nets at 30%). After
  repair on global routes: 0.0 ps setup at SS, -12.8 ps hold at FF with
  the added 22 ps at the ``in_`` ports;
* detailed routing, markers after each pass: ``7069 898 466 5 2 2 0``;
  routing stage 3,913 s;
* extracted, routing stage (its hold figures include the 22 ps at the
  ``in_`` ports): -18.3 ps setup at SS (TNS -226.7 ps), -13.3 ps hold at FF;
* final stage: 686 cells of the paths under 10 ps of setup went to their
  SL flavour::

      vt swap: round 1, 686 cells to SL, 0 taken back for hold; setup wns 4.3 ps at SS, hold wns -11.8 ps at FF

  Its own timing then reads +4.3 ps setup at SS and -11.8 ps hold at FF,
  on the scan-in path from ``bcast_feat[129]_reg`` into
  ``u_accumulator.tag_sample_q[2]_reg/SI``. The capturing clock arrives
  63 ps after the launching one there, and the path holds one BUFx2. The
  final stage still reports 11 slews over 320 ps at SS. The worst is
  375.6 ps at ``place14198/A``, the same as on top-route-9, on a BUFx12f
  (``wire20519``) driving 62 um of the band to it.

Sign-off on top-route-12
------------------------

``signoff run signoff/fie_engine.toml -j 8`` on top-route-12's final stage
(runs/signoff-fie_engine.txt)::

    SIGNOFF FAIL fie_engine (not signed off): 26 passed; failed: electrical;
    open: slack, clocks, record

* electrical fails only on its pending row (``nothing fails under the
  pending row``), which this record takes out. Sign-off's own extraction
  finds no slew over the limit, where the final stage's extraction had 11.
* slack: setup passes at every corner (+9.1 ps, the run's figure). Hold
  at FF is -11.8 ps on 14 endpoints, 83.3 ps in all:

  * scan-in paths from the band's broadcast registers into registers
    clocked about 60 ps later: ``bcast_feat[129]_reg`` into
    ``u_accumulator.tag_sample_q[2]_reg/SI`` (-11.8 ps), and
    ``bcast_feat[111]_reg`` into ``return_sum[106]_reg/SI`` (-10.7 ps);
  * the accumulator memory's read address and read enable: -10.0 ps at
    ``raddr_in[0]``;
  * ``in_data[213]``, -5.5 ps.
* clocks: clock slew at TT of 62.3 ps at
  ``u_ingest.entry_data[450]_reg/CLK``, 1 of 4,905 pins (top-route-9:
  107.1 ps on 4). Port skew at FF of 51.8 ps at
  ``u_score_out.score_bank_reg``, 1 of 608 port registers (top-route-9:
  54.0 ps on 39).
* drc (2,192 s), lvs, routing and ir pass. IR drop: 1.69% on the worse
  rail, an estimate, since the memories' power is typical only.
* The mutant survivors are the same five as before (6, 16, 18, 91, 101).

Still open after this pass
--------------------------

* Hold at FF on the 14 endpoints above. Repair on global routes misjudges
  the clock arrivals by up to 55 ps, so these paths need a repair on the
  extracted wires: a few hold buffers routed in an ECO, or a global-route
  estimate correlated to the extraction.
* Clock slew on one entry register's clock pin, and port skew on one score
  register, each a few ps over.
* The run's figures go into runs/signoff.csv (``--record``) once the top
  signs off.

Hold ECO on top-route-12 (scratch, not taken)
---------------------------------------------

A copy of the ECO stage that repairs hold only (hold margin 5 ps, no slew,
setup or input-chain repair), on a copy of top-route-12's routed database
and extraction, 14 threads:

* hold repair found 41 endpoints under 5 ps at FF (worst -11.8 ps at
  ``u_accumulator.tag_sample_q[2]_reg/SI``), and put in 12 hold buffers,
  which closed them on the extraction (+5.0 ps);
* the incremental detailed route stopped on an untouched pin::

      [ERROR DRT-1231] Pin bcast_feat\[902\]_reg/SE does not have access point

  and ran again with 5 nets' wires taken off. Markers after each pass:
  ``412 282 274``, then hardly falling in the third pass. The run was
  stopped there, 28 minutes in, to leave time for the record.

Even 12 buffers leave the incremental router stuck on this top, as the
larger ECO runs top-eco-4 and top-eco-5 were. What is left to try is
taking off every signal wire and routing again from the global routes, or
repair that sees the extracted clock arrivals before detailed routing.
