Ninth layout: closure from a clean checkout
===========================================

The ninth pass rebuilt both levels from a clean checkout with one
``make signoff``, after the changes below. The earlier builds
(cluster-route-5, top-eco-6, top-rebuild-1) had passed sign-off at both
levels, but the four-state reset simulation failed, the top's hold margin
was +2.9 ps (+2.5 ps on the rebuild), and the flow's own reckoning of the
port budgets did not match sign-off's.

Changes before the closure build
--------------------------------

Four-state reset (91be41e, a7d0ecc)
   With ``scan_en`` low, ``scan_out`` was unknown after reset on 20 of 21
   chains, since each chain ended on a data register that no reset
   clears. Each ``scan_out`` is now its chain's last output ANDed with
   ``scan_en`` (one ``AND2x2_ASAP7_75t_L`` a chain, placed beside the
   pin by flow/scripts/scan_stitch.tcl; the top's clock-tree stage
   reconnects it when it deals chains 16 to 19 again). In function mode
   every ``scan_out`` is then 0 whatever register ends the chain; in
   shift mode the gate passes the chain. The plan's Scan section gives the
   choice and its reason. The floorplan check follows each chain through
   its gate to the port.

Port budgets counted from sign-off's reference register (d3b2df2, 2bcdc1d)
   Sign-off sets each port's budget from the clock arrival of one
   reference register, the one nearest the mean arrival of the top's
   registers, and times the partitions by their Liberty views. The flow's
   flow/scripts/flat_mean.tcl had counted the partitions' registers into
   that mean, so that on top-eco-6 its reference register sat 11 to 12 ps
   later than sign-off's at every corner, and the flow read ``in_`` setup
   about 11 ps worse and hold about 11 ps better than sign-off did. The
   script is gone. The top's final stage also reads its SDC again once
   the extracted wires are in, since read before them the output
   reference sat up to 8 ps before sign-off's at FF.

ECO stage holds to sign-off's reference (91be41e)
   The ECO stage repairs hold with the fast-corner reference register
   that sign-off picks, one corner a session (10.7 ps earlier than the
   flow's own on top-route-12), through flow/scripts/hold_reference.tcl,
   as the final stage already did.

Port-skew pass (91be41e)
   The clock-tree stage's port-skew pass (flow/scripts/port_skew.tcl)
   finds the port registers as sign-off counts them: every register on a
   path from a data input or to a data output, 677 on the top, the
   ``score_bank_reg`` that top-route-12 missed among them. It takes a
   candidate clock leaf by the distance of its buffer, no longer of its
   nearest sink, so it no longer hangs registers on leaves that reach
   far.

Flat timing in shift mode (58b5dbd)
   With ``scan_en`` held at 1, OpenSTA passed no clock through the
   ``ICGx*`` clock gates, whose Liberty arc has a ``when`` condition, and
   the flat check's shift mode timed only 4,932 of 30,606 endpoints. The
   check now reads run-time copies of the SEQ Liberty files without that
   condition, as sign-off does, and times 30,321 endpoints in both modes.
   On top-eco-6 every figure stayed the same.

Flow figures beside sign-off's (1fc4eed)
   flow/scripts/flow_figures.tcl gives the final stage's own reckoning
   (its extraction, every corner in one session) of setup, hold, clock
   slew, port skew and the reference arrivals per mode and corner, and
   flow/flow_vs_signoff.py sets them beside sign-off's report. On
   top-eco-6, before d3b2df2, the flow read setup -1.4 / +89.2 / +125.4 ps
   at SS / TT / FF against sign-off's +9.1 / +101.4 / +136.2, and its input
   reference arrival 548.3 / 419.6 / 343.9 ps against sign-off's
   537.2 / 407.6 / 332.9. With the changes above, on the same database it
   read setup +8.4 / +100.5 / +136.3 ps, hold +1.9 ps at FF (sign-off
   +2.9), and both reference arrivals, the clock slew (45.7 ps) and port
   skew (31.1 / 26.6 / 28.5 ps) equal to sign-off's within 0.1 ps. The
   1 ps left in hold is the margin that hold_reference.tcl adds on purpose.
   ``make figures LEVEL=fie_engine`` makes the table for the closure build
   below.

Hand-off views (585f55e)
   ``make handoff`` writes and reads back both levels' views
   (runs/handoff-views.rst).

First closure attempts
----------------------

Two builds from an empty ``build/`` stopped before sign-off. Their logs
did not survive; the figures below are those written in the commits that
fixed them.

Filler overlap in the partition (2d888f4)
   The partition's final stage repaired 56 slew violations on the
   extracted wires and then placed fillers: filler placement took the
   sites of the fillers it had just put back, and the floorplan check
   found 369,246 overlapping fillers (DPL-0033). The final stage now
   legalizes once with every cell held before filler placement, as the
   ECO stage does. The partition's next build (cluster-closure-1 in the
   table of runs) passed its floorplan check: 57 fillers placed, all four
   chains of 299 to 300 registers.

A detour chain at the top (152a985)
   On the next top build, the clock-tree stage read -218.6 ps of setup at
   SS and the routing stage -174.7 ps after repair on global routes, with
   -14.2 ps of hold at FF. The worst path was ``in_data[249]``: its
   buffer chain ran from the pin at x = 0 east to a buffer at x = 271 um
   and back to its loads at x = 56 um. Each buffer stood inside the box of
   its own pins, so the detour pass (flow/scripts/detours.tcl), which
   moved single buffers, left the chain alone. The pass now first moves
   every buffer of a single-load chain that stands over 20 um outside the
   box of the chain's first driver and last loads into that box. On that
   build's clock-tree database it moved 135 chain buffers, the worst by
   217 um.

Closure build
-------------

A fresh clone of 5a0e7f6 ran ``make signoff`` from an empty ``build/``
(cluster-closure-2 and top-closure-3 in the table of runs), the partition
on 12 threads and the top on 14. The partition came out as
cluster-closure-1 had: the same final-stage slack (+234.0 ps at SS, +13.6 ps
at FF), 56 slew repairs and four chains of 299 to 300 registers. Its
sign-off ran beside the top's layout and passed (27 checks; the lock check
was not applicable in a clone outside the project folder, and passed in
the ``--release`` run below).

The top's routing stage read -134.4 ps of setup at SS after its last repair
on global routes:

.. code-block:: text

   route: slow after repair on global routes, setup wns -134.4 ps, tns -13313.5 ps, hold wns 22.7 ps
   route: fast after repair on global routes, setup wns 132.9 ps, tns 0.0 ps, hold wns -13.2 ps
   wire25534/A                           320.00  568.26 -248.26 (VIOLATED)

The last slew repair on global routes had put 58 buffers on 81 nets, and
the legalization after it moved a cell by 87.8 um. Nothing after the
routing stage repaired setup or slew on the top, so the ECO stage was
given a repair of slew, capacitance and setup on the extracted wires ahead
of hold (71fb823), and the clone was moved to that commit while the
detailed router ran, before the ECO stage started. Extracted, the routed
top read far better than its global routes had:

.. code-block:: text

   slow    setup wns   -18.4 ps  tns     -18.4 ps  hold wns    15.5 ps
   typical setup wns   115.5 ps  tns       0.0 ps  hold wns    -1.0 ps
   fast    setup wns   158.4 ps  tns       0.0 ps  hold wns   -16.1 ps
   slew violations 0, capacitance violations 0

The worst path was ``error_set[0]_reg/D``; ``wire25534`` (a BUFx16f at
(215.1, 230.9) um with one load) had no slew over the limit. The ECO
stage's new step found 5 slew violations within its 10% margin and one
setup endpoint, and left setup at +1.6 ps at SS before hold repair:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   slow    setup wns     1.6 ps  tns       0.0 ps  hold wns    15.5 ps
   [INFO RSZ-0032] Inserted 440 hold buffers.
   slow    setup wns     1.6 ps  tns       0.0 ps  hold wns    24.3 ps
   fast    setup wns   158.4 ps  tns       0.0 ps  hold wns     6.7 ps
   eco: 103 new or resized cells moved over 10 um in legalization

After the ECO stage's whole route, the extraction read -39.4 ps of setup at
SS (TNS -167.6 ps) and +3.4 ps of hold at FF, with one pin over the slew
limit. The final stage's threshold swaps left -6.8 ps: every round took
the same eight cells to SL and back again for hold.

.. code-block:: text

   slow    setup wns   -39.4 ps  tns    -167.6 ps  hold wns    23.3 ps
   fast    setup wns   148.6 ps  tns       0.0 ps  hold wns     3.4 ps
   slew violations 1, capacitance violations 0
   vt swap: round 8, 8 cells to SL, 8 taken back for hold; setup wns -6.8 ps at SS, hold wns 0.0 ps at FF
   finish: 1 slew and 0 capacitance violations on the extracted wires, left for the ECO stage

Sign-off of top-closure-3
-------------------------

``signoff run signoff/fie_engine.toml --record`` failed four checks
(runs/signoff-fie_engine-closure3.txt):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 122 s
           fail slew/func/SS: 1 pins over; worst bcast_feat[256]_reg/D 0.3405 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 137 s
           fail setup/func/SS: -0.006636 ns (at least 0), in_data[82] to u_ingest.entry_data[82]_reg/D; 1 of 13189 endpoints miss, by 0.006636 ns in all
   FAIL  crossings    4 of 5 items passed, 160 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: u_cluster0.scan_out[3] (asynchronous) to scan_out[3] (clk), ...
   FAIL  constrained  17 of 19 items passed, 382 s
           fail endpoints/func: 16 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

Causes:

* Crossings and constrained: the partition's Liberty views were written in
  function mode, with ``scan_en`` held at 0. Since 91be41e each
  ``scan_out`` is gated by ``scan_en``, so it was a constant there, and the
  views gave the partition's four ``scan_out`` pins no arc at all. The
  top's 16 ``scan_out`` ports fed by the partitions then had no clock.
  The top's own five gated chains were timed. The partition's own
  sign-off, which times it flat, could not show this.
* Slack: ``in_data[82]`` into ``u_ingest.entry_data[82]_reg`` runs through
  six hold buffers (R) and a port buffer, and its capture clock arrives
  37 ps before the reference register at SS. Taking the whole path to SL
  at once broke its hold at FF, so each round was taken back whole. The
  swap's 10 ps setup target and 5 ps hold floor were also never in force:
  vt_swap.tcl passed them to ``find_timing_paths`` already converted to
  seconds, which the command converts again, so both bounds were about 0.
  The routing stage's extra 22 ps of hold margin on the ``in_`` ports,
  set when the flow's reference register sat 11 ps late, put more hold
  buffers on these paths than the budgets need.
* Electrical: ``wire25568``, a BUFx2 added by the routing stage's last slew
  repair at (509, 32) um, drives 133 um of wire (27.9 fF) to
  ``bcast_feat[256]_reg/D`` at (642, 33) um. The ECO stage's slew repair,
  with a 10% margin, left it alone on the routing stage's extraction, and
  the ECO stage's whole route took it to 340.5 ps.

Own checks of the same run (runs/checks-closure3.txt):

.. code-block:: text

   pass  SLVT share
   pass  outline and clocks
   pass  latency in all four placements
   pass  scan shift through every chain
   pass  four-state reset
   FAIL  flat timing
   func   slow    -3.8037     -3.8037      23.2906     0.0000       0            FAIL
   func   fast    154.0557    0.0000       2.9602      0.0000       0            PASS
     setup  -3.8 in_data[82] u_ingest.entry_data[82]_reg/D

The four-state reset simulation passes with every ``scan_out`` gated: all
21 read 0 in every sample after reset. Flat timing reads the same ``in_``
path as sign-off, 2.8 ps better.

Fixes (9c24065)
---------------

* views.tcl leaves ``scan_en`` free when it writes a partition's view, so
  the one view that the top reads in both modes carries the ``clk`` and
  ``scan_en`` arcs of each ``scan_out``.
* vt_swap.tcl passes its bounds in ps, swaps one flavour a round (R to L,
  L to SL), and gives a pin over the slew limit a faster driver
  (vt_swap_slew).
* The ECO stage repairs slew and capacitance with a 25% margin.
* The routing stage's extra hold margin on the ``in_`` ports is 11 ps.

The first two were tried outside the build: the partition's three views
written again with views.tcl of 9c24065 (the ``scan_out`` pins then carry
a ``rising_edge`` arc from ``clk`` and a combinational arc from ``scan_en``),
and the top's final stage run again on top-closure-3's ECO database
(``5_eco.odb``) with the new vt_swap.tcl, 4 threads:

.. code-block:: text

   vt swap: round 1, 291 cells one flavour faster, 52 taken back for hold; setup wns 2.8 ps at SS, hold wns 2.4 ps at FF
   vt swap: 239 cells swapped to a faster flavour
   vt swap: slew round 1, 1 pins over the limit, 1 drivers one flavour faster, 1 over after; setup wns 2.8 ps at SS, hold wns 2.4 ps at FF

``signoff run --only slack,electrical,constrained,crossings`` on that
result, with its own output folder:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 68 s
   FAIL  electrical   11 of 13 items passed, 213 s
           fail slew/func/SS: 1 pins over; worst bcast_feat[256]_reg/D 0.3238 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 213 s
   PASS  constrained  19 of 19 items passed, 406 s
   figures: period_ns=1 setup_slack_ns=0.002948 hold_slack_ns=0.004348 timed_endpoints=26517

The slew pin needs a stronger driver, which a threshold swap of that
route cannot give. The ECO stage of 9c24065 (25% slew margin) was then run
on a copy of top-closure-3's routed database (``5_route.odb``), 12 threads,
followed by its final stage:

.. code-block:: text

   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 440 hold buffers.
   slow    setup wns   -40.3 ps  tns    -153.9 ps  hold wns    24.1 ps
   fast    setup wns   148.3 ps  tns       0.0 ps  hold wns     2.6 ps
   slew violations 1, capacitance violations 0
   vt swap: round 1, 297 cells one flavour faster, 65 taken back for hold; setup wns 1.5 ps at SS, hold wns 1.9 ps at FF
   vt swap: slew round 1, 1 pins over the limit, 1 drivers one flavour faster, 0 over after; setup wns 1.5 ps at SS, hold wns 1.9 ps at FF

``signoff run --only slack,electrical,constrained,crossings`` on that result
passed all four (setup +3.6 ps, hold +2.6 ps; the other checks were not
run, and this database is not a build of ``make``):

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  constrained  19 of 19 items passed, 284 s
   figures: period_ns=1 setup_slack_ns=0.003556 hold_slack_ns=0.002629 timed_endpoints=26517

The routing stage's smaller hold margin changes the route, and was not
run: the views' change alters the
partition views' content, so the top rebuilds from placement, which takes
about four hours on 14 threads (top-closure-3: placement at 10:16, GDS at
13:39).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-6 (sign-off)
     - top-closure-3 (sign-off)
     - top-closure-3 ECO database, final stage of 9c24065 (sign-off, four checks)
   * - setup at SS (ps)
     - +9.1
     - -6.6
     - +2.9
   * - hold at FF (ps)
     - +2.9
     - +2.0
     - +4.3
   * - worst slew at SS (ps, limit 320)
     - within limit
     - 340.5
     - 323.8
   * - unconstrained endpoints
     - 0
     - 16
     - 0
   * - unlisted crossings
     - 0
     - 16
     - 0
   * - four-state reset
     - fails (20 of 21 chains)
     - passes
     - not run

Run-to-run spread
-----------------

The partition's builds cluster-closure-1 and cluster-closure-2, from the
same scripts on 12 threads, gave the same final-stage figures (+234.0 ps of
setup at SS, +13.6 ps of hold at FF, 56 slew repairs): its detailed routes
repeated. The top's spread between two routes of the same inputs stands at
0.9 ps of setup and 0.4 ps of hold (top-eco-6 against top-rebuild-1). The
margins of the final stage above (+2.9 ps and +4.3 ps) are wider than that,
but the final stage's own target is 10 ps of setup, which the ``in_`` paths
could not reach without losing hold.

What stays open
---------------

* The top is not signed off on the current scripts: a rebuild from
  placement with 9c24065 has not run.
* ``signoff run --release`` at the top, ``make handoff`` and the figures of
  the bus plan and integration notes wait for a signed-off top.
* The flow's figures beside sign-off's per corner on top-closure-3 are in
  runs/flow-vs-signoff-top-closure-3.rst (``make figures``): in ``func``
  setup, hold, clock slew, port skew and the reference arrivals agree
  within 2 ps at SS, TT and FF; in ``shift`` the flow reads the clock 6 to
  10 ps later, since its session keeps the clock gates' ``when``
  condition, which sign-off and the flat check drop.
