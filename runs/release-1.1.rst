Release 1.1
===========

Release 1.1 is the build of commit ff97644, made from a fresh clone with
an empty ``build/`` by ``make signoff`` on 12 threads for the partition
and 14 for the top (cluster-reset-3 and top-reset-3). That ``make
signoff`` passed every step but the project's flat timing check, whose
port budgets counted from a partition register (below). With the check
mended (3fbdd65), ``make signoff`` ran again in the same clone at 04329ef:
every stage's inputs were unchanged by content, so no layout stage was
redone, and both sign-off runs and every own check ran again and passed.
``make handoff`` and ``make release`` followed on the same build.

Against release 1.0 the release recovers power in the partition's
standard cells (Power recovery, release 1.1), resets the ``clk`` domain one
edge after the port handshakes, derates the timing views' check arcs, reads
the shift-mode constraints in shift mode (Reset order, derated views and
the shift-mode constraint check), and lifts the top's last hold misses by
slower threshold flavours in its final stage (below). The commits after
04329ef change only the run records and the documents.

Builds
------

Three builds of the release's inputs were made. Up to the clock tree the
top repeated exactly; from the repair on global routes in the routing
stage on, each build differed.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - top's setup at SS after repair on global routes / routed (ps)
     - final stage (flow's own timing)
     - sign-off
   * - top-reset-1 on cluster-reset-1
     - 9ce8b59, one clone, two passes of ``make signoff``
     - -1.8 / -47.6
     - setup +9.6 ps at SS, hold +0.8 ps at FF
     - SIGNOFF PASS at both levels (runs/signoff-fie_engine-reset1.txt),
       hold +0.75 ps at FF, port skew 46.4 ps
   * - top-reset-2 on cluster-reset-2
     - e87dc75, a fresh clone
     - -9.4 / -59.4
     - setup +10.6 ps at SS, hold -1.2 ps at FF, a port register 62.8 ps
       before the mean (limit 50)
     - partition SIGNOFF PASS; the top's sign-off was stopped once the
       final stage had shown both misses
   * - top-reset-3 on cluster-reset-3 (this release)
     - ff97644, a fresh clone
     - -19.9 / -60.1
     - setup +10.5 ps at SS, hold +6.2 ps at FF, port registers within
       46.4 ps of the mean
     - SIGNOFF PASS at both levels

The three partitions are one layout: the netlists and views of
cluster-reset-2 and cluster-reset-3 are byte-identical to
cluster-reset-1's, and every sign-off figure is equal.

Final stage: hold by slower flavours
------------------------------------

The ECO stage of top-reset-2 repaired hold at FF to +10.0 ps on the
routing stage's wires and then routed the whole top again. On the new
wires ``u_ingest.entry_data[459]_reg`` into
``u_ingest.entry_data[229]_reg/SI``, a scan shift path of one flop's output
with 54 ps of clock skew between the two, read -1.2 ps at FF. The final
stage's clock swaps, which slow the clock buffers above early port
registers, were then taken back whole, since their round left hold below
its floor of 5 ps and no better than before, and a port register stayed
62.8 ps before the mean. The same final stage would have swapped no cell
of that path in any case: the swaps looked cells up by the timer's name,
and the database keeps a bus register's brackets escaped, so every
register of a bus was passed over unseen, in the setup and slew swaps too.

Commit ff97644 adds ``vt_swap_hold``: each hold endpoint under 5 ps at FF
gets the drivers of its path one flavour slower (SL to L, L to R), nearest
the endpoint first, while setup at SS keeps 5 ps. It runs before and after
the clock swaps, whose hold floor is now 0, and the swaps take the
database's instance from the timer. On top-reset-2's ECO database the new
final stage (scratch run, 4 threads) gave hold +6.3 ps at FF, setup +11.0
ps at SS, port registers within 40.9 ps of the mean and no slew miss. On
top-reset-3 it swapped 2 cells for hold (from +0.4 to +6.2 ps at FF), 376
cells one flavour faster for setup, and 20 clock buffers one flavour
slower.

Flat timing's reference register
--------------------------------

The first ``make signoff`` of top-reset-3 failed one step, flat timing:
setup -3.8 ps at SS on ``in_data[159]`` into
``u_ingest.entry_data[415]_reg``, where sign-off read +11.2 ps. The two
reports of that path differ in the register from which the port budget
counts. The SDC counts every budget from the register nearest the mean
clock arrival of the registers that the session sees. Sign-off times each
partition by its Liberty view and sees the top's registers only, as the
specification counts them; flat timing linked the partitions' netlists, so
their 4 x 1,199 registers joined the mean, and the session chose
``u_cluster1/feat_q[9]_reg`` at 600.8 ps at SS, 15.0 ps after sign-off's
``u_score_out.read_count[6]_reg`` (585.8 ps). The same cause made
top-reset-1's flat ``in_`` setup read +0.6 ps against sign-off's +9.6 ps,
which release 1.1's first record left unexplained. Since commit 3fbdd65
the flat check's copy of the SDC leaves the partitions' registers out of
that mean (checks/timing/top_reference.tcl); on the same netlists and
parasitics the session chose ``bcast_feat[817]_reg`` (586.6 ps) and read
+10.3 ps of setup at SS and +6.17 ps of hold at FF, all four sessions
passing. Run by hand on the same build with the check's fault input
(checks/timing/faults/tight_clock.sdc), the mended check failed as it
should: func setup -659.7 ps at SS, exit status 1. Hold into the ``in_`` ports had read too well in flat timing for
the same reason: at FF the worst, ``u_ingest.entry_data[200]_reg/D``, read
+19.2 ps with the old reference and +10.8 ps with the new. Sign-off, which
counts from the top's registers, has timed them so all along.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``--record`` (second ``make signoff``)
     - ``--release`` (``make release``)
   * - ``fie_cluster``
     - cluster-reset-3
     - SIGNOFF PASS, 28 checks (runs/signoff-fie_cluster-reset3.txt); the
       first ``make signoff`` passed it too
     - SIGNOFF PASS, 29 checks, record 15 of 15
       (runs/signoff-release-fie_cluster-reset3.txt)
   * - ``fie_engine``
     - top-reset-3
     - SIGNOFF PASS, 29 checks (runs/signoff-fie_engine-reset3.txt); the
       first ``make signoff`` passed it too, with the same figures
     - SIGNOFF PASS, 30 checks, record 16 of 16
       (runs/signoff-release-fie_engine-reset3.txt)

``signoff/pending`` was empty for every run. ``make handoff`` then passed at its first run (04:53 to 05:04, runs/handoff-check-reset3.txt): every setup and hold arc of both levels' views equals its netlist under the derates to 0.001 ps, and the early clock-to-output of the engine's view is later than its netlist's by up to 15.1 ps at FF and 24.5 ps at SS (``score_valid``). ``make release`` then ran ``--release`` on both levels side by side, each into a folder of its own, and ended with 0 failed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fie_cluster`` (cluster-reset-3)
     - ``fie_engine`` (top-reset-3)
     - ``fie_engine`` (top-reset-1, for the spread)
   * - setup at SS (ps)
     - +52.1
     - +10.5
     - +9.65
   * - hold at FF (ps)
     - +19.8
     - +6.2
     - +0.75
   * - worst ``in_`` hold at FF (ps, ECO stage's aim 10)
     -
     - +10.9 (``in_data[200]``)
     - +5.0 (``in_data[200]``)
   * - port skew (ps, limit 50)
     - 19.5
     - 46.4
     - 46.4
   * - static IR drop VDD / VSS
     - 0.81% / 0.56%
     - 1.44% / 1.69%
     - 1.44% / 1.69%
   * - power at TT (mW, goal, estimate)
     - 66.864 (70.0)
     - 320.50 (333.0, the four partitions included)
     - 320.47
   * - cells synthesized / placed
     - 12,847 / 18,030
     - 15,262 / 29,100
     - 15,262 / 28,952
   * - die (um2, goal)
     - 28,568 (28,600)
     - 180,529 (180,600)
     - 180,529
   * - wire length (um)
     - 239,869
     - 759,996
     - 759,318

Power and IR drop rest on the SRAMs' typical-only views, so they are
estimates. The worst ``in_`` hold is from a session set up as sign-off's
at FF with ``report_checks -from`` the ``in_`` ports; the worst hold of any
input, +10.6 ps, is ``score_ready`` into ``u_score_out.entry_count[0]_reg``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result (top-reset-3 on cluster-reset-3, second ``make signoff``)
   * - flat timing, both modes, SS and FF
     - pass: func setup +10.3 ps at SS (``in_data[159]``), hold +6.17 ps at
       FF; shift setup +275.0 ps, hold +6.17 ps. The first ``make signoff``
       read func setup -3.8 ps at SS with the old reference and failed
   * - latency in all four placements
     - pass: broadcast 4 edges, leaf return 4 edges in every placement
   * - scan shift through all 21 chains
     - pass
   * - four-state reset
     - pass: every ``scan_out`` 0 after reset
   * - SLVT share
     - pass: 2.18% of the top (633 cells), 0.24% of the partition, 0.80% of
       the chip
   * - outline and clocks
     - pass: 765.0 x 236.0 um, channels 11.95 um
   * - power split, both levels, and its self-test
     - pass: the top's classes add up to its 320.502 mW (partitions 267.458,
       memories 17.472, ``power.macro_mw`` 6.600, sequential 7.744, repair
       buffers 6.907, clock 5.437, repeaters 5.290, logic 2.534, hold buffers
       0.925, port buffers 0.091, leakage 0.045)

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - first ``make signoff``: partition layout, synthesis to GDS and its check
     - 00:44
     - 01:10
     - 26
   * - partition views, one session a corner
     - 01:14
     - 01:24
     - 10
   * - top layout, placement to GDS (routing stage 61, ECO stage 30)
     - 01:24
     - 03:04
     - 100
   * - top ``--record`` (the partition's ran beside the top's layout)
     - 03:04
     - 03:41
     - 37
   * - own checks (flat timing failed)
     - 03:41
     - 03:45
     - 4
   * - second ``make signoff``: partition ``--record``
     - 03:46
     - 04:16
     - 30
   * - top ``--record``
     - 04:16
     - 04:47
     - 31
   * - own checks
     - 04:47
     - 04:53
     - 6
   * - ``make handoff``
     - 04:53
     - 05:04
     - 11
   * - partition ``--release`` (``make release``)
     - 05:04
     - 05:14
     - 10
   * - top ``--release`` (``make release``)
     - 05:04
     - 05:48
     - 44


What was not run
----------------

* The layout of the release was made by one ``make signoff`` in a fresh
  clone; its sign-off runs and own checks were then run again by a second
  ``make signoff`` in the same clone, after the flat check was mended. No
  other clean build of commit 04329ef was made: the layout stages' inputs
  are those of ff97644.
* top-reset-2's sign-off was stopped in its design rule check, and its
  final stage was not run again with the new hold swaps except as the
  scratch run above, so it has no sign-off verdict.
* The design rule check of each sign-off run covers a sample of windows,
  as signoff draws them.
* Three routes of the same top gave setup at SS between -47.6 and -60.1 ps
  once routed, and hold at FF between +0.8 and -1.2 ps after the ECO
  stage's route; the final stage now lifts such hold misses, but the
  spread of the finished block was measured on top-reset-1 and top-reset-3
  only, whose final stages differ.
