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

.. top results follow
