Release 1.1
===========

Release 1.1 is the build of commit 9ce8b59, made from a fresh clone with an
empty ``build/`` by ``make signoff`` on 12 threads for the partition and 14
for the top, followed by ``make handoff`` and ``make release`` on the same
build. Against release 1.0 it recovers power in the partition's standard
cells (Power recovery, release 1.1), resets the ``clk`` domain one edge
after the port handshakes, derates the timing views' check arcs, and reads
the shift-mode constraints in shift mode (Reset order, derated views and
the shift-mode constraint check). The commits after 9ce8b59 change only the
run records and the documents.

The build took two passes of ``make signoff`` in one clone. The first ended
in the top's sign-off, which failed setup at SS by 2.2 ps and port skew by
14.5 ps; the final stage then gained its clock swaps (9ce8b59), and the
second pass redid the top's final stage and GDS, both sign-off runs and the
own checks. Every other stage was unchanged by content and was not redone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``--record`` (in ``make signoff``)
     - ``--release`` (``make release``)
   * - ``fie_cluster``
     - cluster-reset-1
     - SIGNOFF PASS, 28 checks (runs/signoff-fie_cluster-reset1.txt)
     - SIGNOFF PASS, 29 checks, record 15 of 15
       (runs/signoff-release-fie_cluster-reset1.txt)
   * - ``fie_engine``
     - top-reset-1
     - SIGNOFF PASS, 29 checks (runs/signoff-fie_engine-reset1.txt)
     - SIGNOFF PASS, 30 checks, record 16 of 16
       (runs/signoff-release-fie_engine-reset1.txt)

``signoff/pending`` was empty for every run. ``make handoff`` passed after
``make signoff`` (runs/handoff-check-reset1.txt), and ``make release``
then ran ``--release`` on both levels side by side, each into a folder of
its own, and ended with 0 failed.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fie_cluster`` (cluster-reset-1)
     - ``fie_engine`` (top-reset-1)
   * - setup at SS (ps)
     - +52.1
     - +9.65
   * - hold at FF (ps)
     - +19.8
     - +0.75
   * - port skew (ps, limit 50)
     - 19.5
     - 46.4
   * - static IR drop VDD / VSS
     - 0.81% / 0.56%
     - 1.44% / 1.69%
   * - power at TT (mW, goal, estimate)
     - 66.864 (70.0)
     - 320.47 (333.0, the four partitions included)
   * - cells synthesized / placed
     - 12,847 / 18,030
     - 15,262 / 28,952
   * - die (um2, goal)
     - 28,568 (28,600)
     - 180,529 (180,600)
   * - wire length (um)
     - 239,869
     - 759,318

Power and IR drop rest on the SRAMs' typical-only views, so they are
estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result (top-reset-1 on cluster-reset-1)
   * - flat timing, both modes, SS and FF
     - pass: func setup +0.6 ps at SS (``in_data[123]``), hold +0.76 ps at
       FF; shift setup +279.3 ps, hold +0.75 ps
   * - latency in all four placements
     - pass: broadcast 4 edges, leaf return 4 edges in every placement
   * - scan shift through all 21 chains
     - pass
   * - four-state reset
     - pass: every ``scan_out`` 0 after reset
   * - SLVT share
     - pass: 2.25% of the top, 0.24% of the partition, 0.82% of the chip
   * - outline and clocks
     - pass: 765.0 x 236.0 um, channels 11.95 um
   * - power split, both levels, and its self-test
     - pass, after a re-run (below)

The power split of the top stopped on a buffer named ``split`` (a load
split of ``repair_timing``) that no rule knew, and the step passed all the
same, since it took the status of ``tee``. Commit aea2704 runs the step
under pipefail, which fails it (exit 2) on this report with the old rule,
and adds the name to the repair class. Both splits were then run again on
the same sign-off reports and passed: the top's classes add up to its
320.469 mW (partitions 267.458, memories 17.472, ``power.macro_mw`` 6.600,
repair buffers 6.886, clock 5.443, repeaters 5.305, sequential 7.741). The
line of ``results.txt`` that ``make release`` reads is the first run's.

Flat timing reads the ``in_`` setup 9 ps below sign-off (+0.6 against
+9.6 ps, ``in_data[123]`` in both). The difference was not looked into in
this release.

Hold at the ``in_`` ports
-------------------------

The worst ``in_`` hold at sign-off is +5.0 ps at FF (``in_data[200]`` into
``u_ingest.entry_data[200]_reg``), below the 10 ps that the ECO stage aims
at, as in release 1.0 (+8.0 ps in top-closure-4, +6.5 ps in top-rebuild-2).
The ECO stage repairs hold with 10 ps to spare on the routing stage's
extracted wires and then routes the whole top again. The final stage
keeps every swap above a hold floor of 5 ps, and its clock swaps delayed
the clocks of early ``in_`` registers, ``u_ingest.entry_data[200]_reg``
among them (in the flow's own timing at FF its hold went from 18.9 ps
after the ECO stage's route to 15.2 ps). The specification's minimum input
delay of 0 from the registers' mean arrival is met at every ``in_`` port.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - partition layout, synthesis to GDS
     - 16:19
     - 16:40
     - 21
   * - partition views (after the views stage's first stop)
     - 16:52
     - 17:01
     - 9
   * - top layout, placement to GDS (first final stage)
     - 17:01
     - 18:42
     - 101
   * - top sign-off, first (stopped after ``slack`` and ``clocks`` failed)
     - 18:42
     - 18:56
     - 14
   * - ``make signoff`` again: final stage and GDS
     - 18:56
     - 18:59
     - 3
   * - partition ``--record`` beside it
     - 18:59
     - 19:24
     - 25
   * - top ``--record``
     - 19:24
     - 19:57
     - 33
   * - own checks
     - 19:57
     - 20:01
     - 4
   * - ``make handoff`` (the passing run, after three stops in the top's
       slow view)
     - 20:21
     - 20:37
     - 16
   * - partition ``--release`` (``make release``)
     - 20:37
     - 20:47
     - 10
   * - top ``--release`` (``make release``)
     - 20:37
     - 21:20
     - 43

The routing stage took 64 minutes and the ECO stage, with its whole
route, 29. Of the partition's four sign-off runs on its one layout, the
third (18:03 to 18:24) and the fourth passed; their figures are equal.

What was not run
----------------

* The design rule check of each sign-off run covers a sample of windows,
  as signoff draws them.
* No second build of release 1.1 was made, so its run-to-run spread is not
  measured. The two builds of release 1.0 differed by 4.0 ps of setup,
  1.5 ps of hold and 3.2 ps of port skew (Release 1.0).
* No single clean ``make signoff`` of the final commit was run. The build
  is one clone's two passes: the first stopped at the top's sign-off, and
  the second redid only the final stage, its GDS, the sign-offs and the
  own checks. flow/scripts/views.tcl changed after the partition's views
  had been made (11fd638, 90e23ec, 6514809); the changes touch only arcs
  that the partition does not have (launches aligned to ``ring_clk`` and
  path-delay ends), and the top's hand-off views come from the final
  script. The power split's line of ``results.txt`` is the first run's
  false pass, re-run by hand.
