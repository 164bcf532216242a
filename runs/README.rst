Runs
====

One row for each run that reached a stage worth recording. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
30 ps setup uncertainty. Clocks are ideal before the clock tree. Figures that
rest on the SRAMs' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-netlist
     - d1a3d65
     - ``fie_cluster``
     - placement
     - +306
     - 0
     - +36.5 (ideal clocks)
     - not routed
     - not routed
     - 27,837 core, 1,772 cells, 13,572 macros
   * - top-place-1
     - working tree after 5071833
     - ``fie_engine``
     - placement
     - -82.2
     - -82.2
     - +32.8 (ideal clocks)
     - not routed
     - not routed
     - 169,015 core, 2,847 cells, 120,732 macros and partitions
   * - top-place-2
     - working tree after 5071833, west fence
     - ``fie_engine``
     - placement
     - -177.3
     - -54,405
     - +32.1 (ideal clocks)
     - not routed
     - not routed
     - 169,015 core, 2,884 cells, 120,732 macros and partitions
   * - top-place-3
     - 1269baf
     - ``fie_engine``
     - placement
     - +2.4
     - 0
     - +24.6 (ideal clocks)
     - not routed
     - not routed
     - 169,015 core, 3,169 cells, 120,732 macros and partitions
   * - cluster-route-1
     - d1d7671 before the store gap
     - ``fie_cluster``
     - detailed route, stopped
     - +273.5 (tree)
     - 0
     - +9.2 (tree, FF)
     - 0
     - 12 markers left, 6 of them at abutted node stores
     - 27,837 core
   * - cluster-route-2
     - d1d7671
     - ``fie_cluster``
     - GDS and sign-off (OPEN, drop)
     - +197.1
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router and KLayout deck)
     - 27,837 core, 1,949 cells, 13,572 macros
   * - top-trial
     - scratch copy of d1d7671
     - ``fie_engine``
     - clock tree
     - -25.0
     - -39.9
     - +8.5 (FF)
     - not routed
     - not routed
     - 169,015 core
   * - top-route-1
     - 0496308 before the strip was widened
     - ``fie_engine``
     - global route, stopped
     - -27.4 (tree)
     - -106.3 (tree)
     - +7.5 (tree, FF)
     - about 2,400 after 3 rounds, west end
     - not routed
     - 169,015 core

   * - top-route-2
     - 7d6f686
     - ``fie_engine``
     - detailed route done, final stage not finished
     - -132.7 (routed, extracted)
     - -5,843.2
     - -77.8 (FF)
     - 306 after 10 rounds, band west end
     - 149 router markers after 13 passes, at the band's corner below ``u_cluster0``
     - 180,529 die
   * - cluster-route-3
     - 5247f1c (set back in f268130)
     - ``fie_cluster``
     - final stage, failed (runs/second-layout.rst)
     - +212.8 (routed, extracted)
     - 0
     - +16.3 (FF)
     - 0
     - 0 after routing; 241 to 267 after the final stage's slew repair
     - 27,837 core
   * - top-scratch
     - scratch build of 1910262's scripts on the first partition layout
     - ``fie_engine``
     - detailed route, stopped in its first pass
     - -51.2 (global routes, repaired)
     - -556.8
     - -25.4 (FF)
     - 0
     - 8,510 at 80% of the first pass
     - 180,529 die
   * - top-route-3
     - 9d48c23
     - ``fie_engine``
     - detailed route done; final stage's slew repair running at this commit
     - -53.7 (routed, extracted; -23.0 on repaired global routes)
     - -1,706.4
     - -18.5 (FF)
     - 0 after 5 extra rounds
     - 28 router markers after 13 passes
     - 180,529 die
   * - cluster-route-4
     - scratch build of this commit's partition scripts, then taken as the
       partition's layout
     - ``fie_cluster``
     - GDS and views; drop 0.81% (``--only ir``)
     - +204.7
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router)
     - 27,837 core
   * - cluster-route-5
     - 6cd1719 (partition scripts of 65454c4), 12 threads, clean checkout
     - ``fie_cluster``
     - GDS, views; SIGNOFF PASS, 28 checks (runs/signoff-fie_cluster.txt)
     - +204.7
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router)
     - 27,837 core
   * - top-route-4
     - a6b825d, 12 threads, on cluster-route-5
     - ``fie_engine``
     - final database and GDS before the ECO stage; signoff run: 21 passed,
       9 failed (runs/signoff-fie_engine.txt as of 530a43d)
     - -71.6 (routed, extracted)
     - -2,273.5
     - -19.9 (FF)
     - 0
     - 25 router markers after 18 passes
     - 180,529 die
   * - top-eco-1
     - scratch run of flow/scripts/eco.tcl of 6cd1719 on top-route-4, 6 threads
     - ``fie_engine``
     - ECO stage done, not taken (720 router markers)
     - -41.7 (routed, extracted)
     - -796.1
     - -3.0 (FF)
     - 0
     - 720 router markers after 20 passes
     - 180,529 die
   * - top-route-5
     - d86991f, final stage of 7212fbf, 12 threads, on cluster-route-5
     - ``fie_engine``
     - final database and GDS without the ECO stage; signoff run: 22 passed,
       ir failed on its pending row only, 7 open (runs/signoff-fie_engine.txt,
       runs/fourth-layout.rst)
     - -13.8 (routed, extracted); -27.5 in sign-off
     - -173.9
     - -4.6 (FF)
     - 0
     - 4 router markers after 18 passes; 142 M7.W.2 markers (deck)
     - 180,529 die
   * - top-eco-2
     - scratch run of flow/scripts/eco.tcl of d86991f on top-route-5, 6 threads
     - ``fie_engine``
     - ECO stage done, not signed off (the grid of top-route-5 breaks M7.W.2)
     - +5.4 (routed, extracted)
     - 0
     - +3.6 (FF)
     - 0
     - 0 router markers after 11 passes
     - 180,529 die
   * - top-route-6
     - 822a12c, 12 threads, on cluster-route-5
     - ``fie_engine``
     - detailed routing, stopped with the session (no routed database)
     - -106.6 (after repair on global routes)
     - -2,061.1
     - +9.2 (FF)
     - 0
     - 208 router markers after 15 passes
     - 180,529 die
   * - top-route-7
     - d29a8c0, 14 threads, from top-route-6's placement
     - ``fie_engine``
     - detailed route done; scratch final stage (no ECO) and signoff --only ir,drc,slack
     - -83.4 (routed, extracted; sign-off -83.4)
     - -4,401.0
     - -16.0 (SS), -14.4 (FF); sign-off -17.4 (FF)
     - 0
     - 758 router markers after 18 passes, all in 3 x 13 um beside the first feature buffer; ir pass (1.44%, 1.68%); no M7.W.2
     - 180,529 die
   * - top-eco-3
     - 5e2dad7, 14 threads, on top-route-7
     - ``fie_engine``
     - ECO stage, stopped in its incremental global route after two hours
     - +5.2 (after repair, before routing)
     - 0
     - +5.2 (after repair)
     - not reached
     - not reached
     - 180,529 die
   * - top-place-8a
     - 372a5d9, 14 threads, on cluster-route-5
     - ``fie_engine``
     - placement stage failed (DPL-0036 on 1,234 cells: a partial blockage is hard to legalization)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 180,529 die
   * - top-place-8b
     - 5a4c903, 14 threads, on cluster-route-5
     - ``fie_engine``
     - placement stage failed (DPL-0036 on 272 cells left over the feature buffers)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 180,529 die
   * - top-route-8
     - cc60a8f, 14 threads, on cluster-route-5; final stage with ECO=0
     - ``fie_engine``
     - final database and GDS without the ECO stage; signoff run: 23 passed, routing, drc and lvs failed on their pending rows only, slack, clocks, electrical and record open (runs/signoff-fie_engine.txt, runs/sixth-layout.rst)
     - -59.4 (routed, extracted); -57.1 in sign-off
     - -1,908.9
     - -2.2 (FF); sign-off -7.7 (FF)
     - 0
     - 0 router markers after 7 passes; drc pass
     - 180,529 die
   * - top-eco-4
     - 5a30003, 14 threads, on top-route-8
     - ``fie_engine``
     - ECO stage done, final stage failed its placement check (fillers over the decaps put back); not taken
     - -47.1 (ECO, extracted)
     - -59.1
     - +4.7 (FF)
     - 0
     - 2,738 router markers after 20 passes
     - 180,529 die
   * - top-eco-5
     - d86a0e2, 6 threads, on top-route-8
     - ``fie_engine``
     - ECO stage done, not taken; its database lost to a second start of the stage
     - -50.6 (ECO, extracted)
     - -69.4
     - +4.8 (FF)
     - 0
     - 1,355 router markers after 20 passes
     - 180,529 die
   * - top-route-9
     - 010a246, 14 threads, on cluster-route-5, from the clock tree; final stage with ECO=0
     - ``fie_engine``
     - final database and GDS; partial sign-off (clocks, slack, electrical): all three open (runs/seventh-layout.rst)
     - 0.0 (global routes); -56.6 (routed, extracted and in sign-off)
     - -1,221.4
     - +7.7 (FF, global routes); -9.6 (FF, extracted); sign-off -13.1 (FF)
     - 0
     - 0 router markers
     - 180,529 die
   * - top-route-10
     - working tree after 010a246, 7 threads, from the clock tree
     - ``fie_engine``
     - routing stage failed: EST-0104 after the port-skew pass on global routes
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 180,529 die
   * - top-route-11
     - working tree after 010a246, 14 threads, from the clock tree (two starts)
     - ``fie_engine``
     - routing stage failed both times: EST-0104 in the electrical repair after the port-skew pass
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 180,529 die
   * - top-route-12
     - d2c3122, 14 threads, on cluster-route-5, from the clock tree
     - ``fie_engine``
     - final database and GDS; signoff run: 26 passed, electrical failed on its pending row only, slack (hold at FF), clocks and record open (runs/signoff-fie_engine.txt, runs/seventh-layout.rst)
     - -18.3 (routed, extracted); +4.3 after the final stage's threshold swaps; +9.1 in sign-off
     - -226.7 before the swaps; 0 after
     - -11.8 (FF, final stage and sign-off, 14 endpoints)
     - 0
     - 0 router markers after 7 passes; drc pass
     - 180,529 die
   * - top-eco-6
     - a378994 (ECO stage) and 7407e7c (final stage), 14 threads, on top-route-12's routed database and cluster-route-5
     - ``fie_engine``
     - final database and GDS; signoff run: SIGNOFF PASS, 29 passed (runs/signoff-fie_engine.txt, runs/eighth-layout.rst); own checks pass except four-state (runs/checks-eco6.txt)
     - -28.3 (ECO stage, extracted); -1.4 in the final stage's own reckoning after its threshold swaps; +9.1 in sign-off; flat +4.6
     - -1,615.3 before the swaps; -1.4 after; 0 in sign-off
     - +3.0 (FF, ECO stage, extracted); +2.9 (FF, sign-off); flat +3.0
     - 0
     - 0 router markers after 7 passes; drc pass
     - 180,529 die
   * - top-rebuild-1
     - fresh clone of a378994 (final stage of 7407e7c), 14 threads, from synthesis, with cluster-route-5's partition build
     - ``fie_engine``
     - final database and GDS; signoff run: SIGNOFF PASS, 29 passed, record within its margins (runs/signoff-fie_engine-rebuild.txt, runs/eighth-layout.rst); own checks pass except four-state
     - -11.9 (routing stage, extracted); -26.5 (ECO stage); +0.1 in the final stage's own reckoning; +8.2 in sign-off; flat +8.2
     - -1,216.4 before the swaps; 0 after
     - +3.3 (FF, ECO stage); +2.5 (FF, sign-off); flat +3.3
     - 0
     - 0 router markers after 7 passes; drc pass
     - 180,529 die
   * - cluster-closure-1
     - fresh clone of 2d888f4, 12 threads, from an empty build
     - ``fie_cluster``
     - GDS, views, floorplan check pass; a ``--release`` run failed only its record check against cluster-route-5's rows (27 passed); the machine stopped before its ``--record`` run ended (runs/ninth-layout.rst)
     - +234.0 (final stage, extracted)
     - 0
     - +13.6 (FF, final stage)
     - 0
     - 0 (router)
     - 28,561 die
   * - top-closure-1
     - fresh clone of 2d888f4, 14 threads, on cluster-closure-1
     - ``fie_engine``
     - routing stage, stopped after repair on global routes: the ``in_data[249]`` detour chain (runs/ninth-layout.rst)
     - -218.6 (tree); -174.7 (global routes, after repair)
     - -3,006.2 (tree)
     - -14.2 (FF, global routes)
     - not reached
     - not routed
     - 180,529 die
   * - top-closure-2
     - the same clone moved to 152a985, 14 threads, from the routing stage, on cluster-closure-1
     - ``fie_engine``
     - routing stage under way when the machine stopped; no figure kept beyond the detour pass (135 chain buffers moved, worst 217 um)
     - not kept
     - not kept
     - not kept
     - not kept
     - not routed
     - 180,529 die
   * - cluster-closure-2
     - fresh clone of 5a0e7f6, 12 threads, ``make signoff`` from an empty build
     - ``fie_cluster``
     - GDS, views, floorplan check pass; SIGNOFF PASS with ``--record`` (27 checks, lock not applicable in the clone) and with ``--release`` (29 checks) (runs/signoff-fie_cluster-closure2.txt, runs/signoff-release-fie_cluster.txt, runs/ninth-layout.rst)
     - +234.0
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-closure-3
     - the same clone, 14 threads, on cluster-closure-2; ECO stage and later from 71fb823
     - ``fie_engine``
     - final database and GDS; signoff run: SIGNOFF FAIL on slack, electrical, crossings and constrained (runs/signoff-fie_engine-closure3.txt, runs/ninth-layout.rst)
     - -134.4 (global routes); -18.4 (routed, extracted); -39.4 (ECO stage, extracted); -6.8 after the final stage's swaps; -6.6 in sign-off
     - -167.6 (ECO stage); -6.6 in sign-off
     - +3.4 (FF, ECO stage); +2.0 (FF, sign-off)
     - 0
     - 0 router markers; drc pass
     - 180,529 die
   * - top-closure-3, final stage of 9c24065
     - scratch copy of top-closure-3's ECO database, partition views written again with views.tcl of 9c24065, 4 threads
     - ``fie_engine``
     - final stage only; ``signoff run --only slack,electrical,constrained,crossings``: slack, constrained and crossings pass, electrical fails on one slew pin (runs/ninth-layout.rst)
     - +2.8 (final stage); +2.9 in sign-off
     - 0
     - +2.4 (FF, final stage); +4.3 (sign-off)
     - 0
     - not changed
     - 180,529 die
   * - top-closure-3, ECO and final stage of 9c24065
     - scratch copy of top-closure-3's routed database, partition views written with views.tcl of 9c24065, 12 threads
     - ``fie_engine``
     - ECO stage with whole route, final stage; ``signoff run --only slack,electrical,constrained,crossings``: all four pass, other checks not run (runs/ninth-layout.rst)
     - -40.3 (ECO stage, extracted); +1.5 (final stage); +3.6 in sign-off
     - -153.9 (ECO stage); 0
     - +2.6 (FF, ECO stage); +1.9 (final stage); +2.6 (sign-off)
     - 0
     - 0 router markers
     - 180,529 die
   * - cluster-closure-3
     - fresh clone of db29c46, 12 threads, ``make signoff`` from an empty build
     - ``fie_cluster``
     - GDS, views, floorplan check pass; SIGNOFF PASS with ``--record`` (28 checks, lock included) and with ``--release`` (29 checks, record compared) (runs/signoff-fie_cluster-closure3.txt, runs/signoff-release-fie_cluster-closure3.txt, runs/tenth-layout.rst)
     - +234.0
     - 0
     - +13.6 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-closure-4
     - the same clone of db29c46, 14 threads, on cluster-closure-3, ``make signoff`` from an empty build
     - ``fie_engine``
     - final database and GDS; SIGNOFF PASS with ``--record`` (29 checks) and with ``--release`` (30 checks, record compared) (runs/signoff-fie_engine-closure4.txt, runs/signoff-release-fie_engine-closure4.txt, runs/tenth-layout.rst); own checks pass; release 1.0 (runs/release-1.0.rst)
     - -64.6 (global routes); -18.3 (routed, extracted); -3.2 (ECO stage, extracted); +5.9 after the final stage's swaps; +5.5 in sign-off; flat +10.0
     - -28.4 (routed); -3.2 (ECO stage); 0 (final stage)
     - +8.7 (FF, ECO stage); +6.9 (FF, final stage); +8.0 (FF, sign-off); flat +8.7
     - 0
     - 0 router markers; drc pass
     - 180,529 die
   * - top-rebuild-2
     - fresh clone of 431f6bf (release 1.0), 15 cores, ``make signoff`` from an empty build, no lock beside the checkout
     - both
     - ``fie_cluster`` SIGNOFF PASS (27 checks), figures of cluster-closure-3; ``fie_engine`` SIGNOFF PASS (28 checks) (runs/release-1.0.rst, section Second build)
     - +9.5 (top, sign-off); flat +10.8
     - 0
     - +6.5 (FF, top, sign-off); flat +7.2
     - not recorded
     - drc pass
     - 180,529 die
   * - cluster-rebuild-3
     - fresh clone of 431f6bf (release 1.0), 6 threads
     - ``fie_cluster``
     - GDS; sign-off power only (72.57 mW), for the databases of the power analysis (runs/power-recovery.rst)
     - +253.2 (tree stage)
     - 0
     - +9.7 (FF, tree stage)
     - 0
     - not judged
     - 28,568 die
   * - top-rebuild-3
     - the same clone of 431f6bf, 5 threads, on cluster-rebuild-3
     - ``fie_engine``
     - clock tree stage, for the hold buffer and placement analysis (runs/power-recovery.rst, Bus plan)
     - -218.6 (tree stage, ``in_`` and feature buffer write paths)
     - -3,006
     - +8.0 (FF, tree stage)
     - not routed
     - not routed
     - 180,529 die
   * - cluster-power-1
     - b594870 with attempt 1's partition changes (RVT, power recovery, 10 ps ``bcast_`` hold minimum), not committed, 6 threads
     - ``fie_cluster``
     - routed; stopped in its final stage (runs/power-recovery.rst)
     - +83.9 (placement, after power recovery); +45.8 (tree stage)
     - 0
     - +8.4 (FF, tree stage)
     - 0
     - not judged
     - 28,568 die
   * - cluster-power-2
     - db4bc96 (b94eb0a differs in comments only), 8 threads
     - ``fie_cluster``
     - GDS; SIGNOFF PASS with ``--record`` (28 checks, lock and goals included): power 66.864 mW (runs/signoff-fie_cluster-power2.txt, runs/power-recovery.rst)
     - +52.1
     - 0
     - +19.8 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-power-trial-1
     - db4bc96's flow on cluster-power-2's views, 12 threads, beside the partition's sign-off
     - ``fie_engine``
     - a trial of the top on the partition of release 1.1; routed (0 router markers), ECO stage under way (runs/power-recovery.rst, section Engine)
     - -210.1 (placement, TNS -9,369 against -1,481 in top-rebuild-3); -221.6 (tree stage); -120.3 after repair on global routes (top-closure-4: -64.6), ``u_ingest.read_pointer_reg`` to the feature buffer's write data; -22.5 (routed, extracted; top-closure-4: -18.3)
     - -1,350 (global routes); -524.7 (routed)
     - -5.9 (FF, global routes); -2.9 (FF, routed)
     - not recorded
     - 0 router markers
     - 180,529 die
   * - cluster-reset-1
     - a clean clone of 30b52d0 (stage inputs those of 9ce8b59), 12 threads
     - ``fie_cluster``
     - GDS; SIGNOFF PASS with ``--record`` (28 checks) on the RTL and bench of 0eb1a2c and again in ``make signoff`` of 9ce8b59: every figure equal to cluster-power-2's (runs/signoff-fie_cluster-reset1.txt, runs/reset-repair.rst)
     - +52.1
     - 0
     - +19.8 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-reset-1
     - the same clone, 14 threads; final stage from 9ce8b59
     - ``fie_engine``
     - GDS; SIGNOFF PASS with ``--record`` (29 checks), power 320.47 mW, port skew 46.4 ps (runs/signoff-fie_engine-reset1.txt); the first final stage left -2.2 ps and 64.5 ps of port skew (runs/reset-repair.rst)
     - +0.4 (placement); -45.8 (tree stage); -1.8 after repair on global routes; -47.6 (routed, extracted); 0.0 (ECO repair), -36.1 (ECO route); -2.2, then +9.65 (final stage, sign-off)
     - -382.3 (tree stage); -820.2 (routed); 0
     - +8.1 (tree stage); -10.8 (FF, global routes); -23.2 (FF, routed); +10.0 (ECO repair), +0.8 (ECO route); +0.75 (sign-off)
     - not recorded
     - 0 router markers; drc pass
     - 180,529 die
   * - cluster-reset-2
     - a fresh clone of e87dc75, 12 threads
     - ``fie_cluster``
     - GDS; SIGNOFF PASS with ``--record`` (28 checks); netlist and views byte-identical to cluster-reset-1's, every figure equal (runs/release-1.1.rst)
     - +52.1
     - 0
     - +19.8 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-reset-2
     - the same clone, 14 threads
     - ``fie_engine``
     - GDS; sign-off stopped in its design rule check, since the final stage had left hold at FF at -1.2 ps and a port register 62.8 ps before the mean; the same inputs as top-reset-1 up to the tree, another route (runs/release-1.1.rst)
     - -9.4 after repair on global routes; -59.4 (routed, extracted); +0.2 (ECO repair), -12.1 (ECO route); +10.6 (final stage)
     - -534.4 (routed); -22.2 (ECO route); 0
     - +1.0 (FF, global routes); -3.3 (FF, routed); +10.0 (ECO repair), -1.2 (ECO route and final stage)
     - not recorded
     - 0 router markers
     - 180,529 die
   * - cluster-reset-3
     - a fresh clone of ff97644, 12 threads
     - ``fie_cluster``
     - GDS; SIGNOFF PASS with ``--record`` (28 checks) in both ``make signoff`` passes; byte-identical to cluster-reset-1 (runs/signoff-fie_cluster-reset3.txt)
     - +52.1
     - 0
     - +19.8 (FF)
     - 0
     - 0 (router); drc pass
     - 28,568 die
   * - top-reset-3
     - the same clone, 14 threads; final stage with hold swaps (ff97644); sign-off again at 04329ef
     - ``fie_engine``
     - GDS; SIGNOFF PASS with ``--record`` (29 checks), power 320.50 mW, port skew 46.4 ps (runs/signoff-fie_engine-reset3.txt); release 1.1
     - -19.9 after repair on global routes; -60.1 (routed, extracted); +0.8 (ECO repair), -14.0 (ECO route); +10.5 (final stage, sign-off)
     - -466.8 (routed); -54.1 (ECO route); 0
     - +0.0 (FF, global routes); -9.0 (FF, routed); +10.0 (ECO repair), +0.4 (ECO route); +6.2 (final stage, sign-off)
     - not recorded
     - 0 router markers; drc pass
     - 180,529 die
