Tenth layout: clean rebuild with the fixes of 9c24065
=====================================================

A fresh clone of db29c46 ran ``make signoff`` from an empty ``build/``
(cluster-closure-3 and top-closure-4 in the table of runs), the partition
on 12 threads and the top on 14. Against the ninth layout's closure build
it carries the fixes of 9c24065: the partition's views are written with
``scan_en`` free, the final stage's threshold swaps take one flavour a
round with their bounds in ps and mend slew pins, the ECO stage repairs
slew and capacitance with a 25% margin, and the routing stage adds 11 ps
(was 22 ps) of hold margin at the ``in_`` ports. The pending list was
emptied before the run (db29c46), since its rows named causes that these
fixes remove.

Partition
---------

cluster-closure-3 came out as cluster-closure-1 and cluster-closure-2 had:
+234.0 ps of setup at SS and +13.6 ps of hold at FF in the final stage,
the same sign-off figures to the last digit. Its detailed route repeats on
12 threads. Sign-off ran beside the top's layout:

.. code-block:: text

   SIGNOFF PASS fie_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/fie_cluster.toml --release`` on the same build, with
its own output folder, also passed, its record check comparing the
figures just written (runs/signoff-release-fie_cluster-closure3.txt):

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fie_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The clock-tree stage read -218.6 ps of setup at SS, as on the earlier
builds (the stage is unchanged). The routing stage's repair on global
routes left:

.. code-block:: text

   route: slow after repair on global routes, setup wns -64.6 ps, tns -2159.8 ps, hold wns 24.0 ps
   route: fast after repair on global routes, setup wns 137.6 ps, tns 0.0 ps, hold wns -3.6 ps

Detailed routing ended with no marker after its passes, and extracted,
the routed top read:

.. code-block:: text

   slow  setup wns   -18.3 ps  tns     -28.4 ps  hold wns    16.1 ps
   fast  setup wns   140.3 ps  tns       0.0 ps  hold wns   -10.0 ps

The fast-corner figure includes the routing stage's extra 11 ps at the
``in_`` ports. The ECO stage, counted from sign-off's reference register,
found hold -2.3 ps at FF, repaired 21 slew violations within its 25%
margin and the one setup endpoint, and needed 59 hold buffers where
top-closure-3 had needed 440:

.. code-block:: text

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 21 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   slow    setup wns     2.8 ps  tns       0.0 ps  hold wns    16.1 ps
   [INFO RSZ-0032] Inserted 59 hold buffers.
   fast    setup wns   146.4 ps  tns       0.0 ps  hold wns    10.0 ps
   eco: 28487 cells held in place, 79 new or resized

After the whole route again (no marker), the ECO stage's extraction read
-3.2 ps of setup at SS, +8.7 ps of hold at FF and no pin over the slew or
capacitance limit. The final stage's threshold swaps took 117 cells one
flavour faster and left +5.9 ps of setup at SS and +6.9 ps of hold at FF;
from the second round on, the same 12 cells were swapped and taken back
for hold, so the last rounds changed nothing:

.. code-block:: text

   vt swap: round 1, 139 cells one flavour faster, 22 taken back for hold; setup wns 5.9 ps at SS, hold wns 6.9 ps at FF
   vt swap: 117 cells swapped to a faster flavour
   slow    setup wns     5.9 ps  tns       0.0 ps  hold wns    15.8 ps
   fast    setup wns   134.2 ps  tns       0.0 ps  hold wns     6.9 ps

Stage times on 14 threads: placement from 18:04, clock tree 9 minutes,
routing stage 136 minutes, ECO stage 59 minutes, final stage 4 minutes,
GDS at 21:48. The partition's release run and the continuous-integration
run shared the machine during the routing stage.

Sign-off and own checks of top-closure-4
----------------------------------------

``signoff run signoff/fie_engine.toml --record`` (from ``make signoff``)
and ``--release`` (its own output folder) started at 21:49 on the same
build. At 22:42 every check of both runs that had ended had passed, slack,
electrical, constrained and crossings among them; the design rule check
was still running, and the verdicts are recorded below when they come.

The project's own checks ran on the sign-off run's netlists and
parasitics (build/checks-early, ahead of ``make signoff``'s own pass) and
all passed:

.. code-block:: text

   func   slow    10.0170     0.0000       15.8014     0.0000       0            PASS
   func   fast    132.6232    0.0000       8.6674      0.0000       0            PASS
   fie_engine                     28566   20420   6954   1192    4.17  PASS
   pass  flat timing
   pass  SLVT share
   pass  outline and clocks
   pass  latency in all four placements
   pass  scan shift through every chain
   pass  four-state reset
