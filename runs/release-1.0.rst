Release 1.0
===========

Release 1.0 is the build of commit db29c46, made from a fresh checkout
with an empty ``build/`` by one ``make signoff`` (16:53 to 23:17, 6 hours
24 minutes) on 12 threads for the partition and 14 for the top
(runs/tenth-layout.rst), with ``make handoff`` and ``signoff run
--release`` at both levels on the same build. The RTL is the frozen design
(Plan, section RTL freeze). The commits after db29c46 change only the
run records, the documents, and checks/timing/bus_slack.py, which the bus
plan's report uses and ``make signoff`` does not.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``--record`` (in ``make signoff``)
     - ``--release``
   * - ``fie_cluster``
     - cluster-closure-3
     - SIGNOFF PASS, 28 checks (runs/signoff-fie_cluster-closure3.txt)
     - SIGNOFF PASS, 29 checks (runs/signoff-release-fie_cluster-closure3.txt)
   * - ``fie_engine``
     - top-closure-4
     - SIGNOFF PASS, 29 checks (runs/signoff-fie_engine-closure4.txt)
     - SIGNOFF PASS, 30 checks, record compared (runs/signoff-release-fie_engine-closure4.txt)

The release runs each had an output folder of their own. The partition's
started when its ``--record`` run had ended, and compared its record with
the figures just written. The top's ran beside its ``--record`` run, from
the same layout, and reached its record check after the ``--record`` run
had written its figures, so it compared with those (16 of 16 items).
``signoff/pending`` was empty for every run.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fie_cluster`` (cluster-closure-3)
     - ``fie_engine`` (top-closure-4)
   * - setup at SS (ps)
     - +234.0
     - +5.5
   * - hold at FF (ps)
     - +13.6
     - +8.0
   * - port skew (ps, limit 50)
     - 14.0
     - 37.4
   * - static IR drop VDD / VSS
     - 0.81% / 0.56%
     - 1.44% / 1.69%
   * - power at TT (mW, estimate)
     - 72.6
     - 343.9 (the four partitions included)
   * - cells synthesized / placed
     - 13,722 / 18,944
     - 15,274 / 28,566
   * - die (um2, goal)
     - 28,568 (28,600)
     - 180,529 (180,600)
   * - wire length (um)
     - 258,199
     - 783,628
   * - DRC (judged markers)
     - 0
     - 0

Power and IR drop rest on the SRAMs' typical-only views, so they are
estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result (top-closure-4 on cluster-closure-3)
   * - flat timing, both modes, SS and FF
     - pass: func setup +10.0 ps at SS, hold +8.7 ps at FF
   * - latency in all four placements
     - pass: broadcast 4 edges, leaf return 4 edges in every placement
   * - scan shift through all 21 chains
     - pass
   * - four-state reset
     - pass: every ``scan_out`` 0 after reset
   * - SLVT share
     - pass: 4.17% of the top, 0.00% of the partition, 1.14% of the chip
   * - outline and clocks
     - pass: 765.0 x 236.0 um, channels 11.95 um
   * - hand-off views read back
     - pass: every view of both levels read back, Liberty port arcs within
       4.4 ps of the netlist, written constraints give sign-off's WNS
       (runs/handoff-views.rst)

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - partition layout, synthesis to views
     - 16:52
     - 18:04
     - 72
   * - top layout, synthesis to GDS
     - 17:57
     - 21:48
     - 231
   * - partition ``--record`` beside the top's layout
     - 18:04
     - 18:50
     - 46
   * - partition ``--release``
     - 18:50
     - 19:47
     - 57
   * - top ``--record``
     - 21:49
     - 23:06
     - 77
   * - top ``--release``
     - 21:49
     - 23:27
     - 98
   * - own checks
     - 23:06
     - 23:17
     - 11
   * - ``make handoff``, first run (views written; its check stopped, the top's sign-off not having ended)
     - 22:02
     - 22:16
     - 14
   * - ``bash flow/handoff_check.sh`` again
     - 23:07
     - 23:17
     - 11
   * - ``make handoff``, second run
     - 23:19
     - 23:38
     - 19

The top's layout includes the routing stage (136 minutes) and the ECO
stage with a whole route (59 minutes). The partition's release run, a CI
run and, later, the top's release run shared the machine with it.

Figures against the README
--------------------------

Every figure of the README's targets table is taken from this build, and
equals the reports above: setup +234.0 / +5.5 ps, hold +13.6 / +8.0 ps,
IR drop 0.81% / 0.56% and 1.44% / 1.69%, SLVT 4.17%, flat timing +10.0 /
+8.7 ps, 13,722 and 15,274 synthesized cells, latency 4 and 4 edges,
outlines 148.6 x 192.2 um and 765 x 236 um.

What was not run
----------------

* When this record was first written the top had been routed once on
  these inputs, and the run-to-run spread rested on top-eco-6 against
  top-rebuild-1 (0.9 ps of setup, 0.4 ps of hold). A second build of the
  release (below) replaces those figures.
* The design rule check of each sign-off run covers 370 of the top's 1,848
  windows, as signoff draws them.

Second build of release 1.0 (top-rebuild-2)
-------------------------------------------

``make signoff`` ran once more on a fresh clone of 431f6bf, whose flow
inputs equal db29c46's, with an empty ``build/`` and no lock beside the
checkout (so sign-off's ``lock`` check had nothing to compare), on 15
cores: 3 h 31 min, ``results.txt`` 0 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-closure-4 (db29c46)
     - top-rebuild-2 (431f6bf)
     - spread
   * - setup, SS
     - +5.5 ps
     - +9.5 ps
     - 4.0 ps
   * - hold, FF
     - +8.0 ps
     - +6.5 ps
     - 1.5 ps
   * - port skew
     - 37.4 ps
     - 40.6 ps (limit 50)
     - 3.2 ps
   * - power, TT (estimate)
     - 343.95 mW
     - 343.9 mW
     - 0.05 mW
   * - SLVT share of the top
     - 4.17%
     - 4.75%
     -
   * - flat timing setup / hold
     - +10.0 / +8.7 ps
     - +10.8 / +7.2 ps
     -

The partition (cluster-rebuild-2) gave every figure of cluster-closure-3
again (setup +234.0 ps, hold +13.6 ps, power 72.57 mW, IR 0.81%): its
flow repeats exactly. Two routes of the same top inputs therefore differ
by 4.0 ps of setup, 1.5 ps of hold and 3.2 ps of port skew, not the
0.9 ps and 0.4 ps of the earlier pair. Every sign-off margin of either
build stays wider than this spread. The worst hold of top-rebuild-2
(+6.5 ps, ``in_data[168]`` into ``u_ingest.entry_data[424]_reg``) is
below the 10 ps that the ECO stage aims at; release 1.1 looks into it
(runs/release-1.1.rst).

