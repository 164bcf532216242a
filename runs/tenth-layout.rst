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

Sign-off of top-closure-4
-------------------------

``signoff run signoff/fie_engine.toml --record``, run by ``make signoff``
from 21:49 to 23:06, passed every check (runs/signoff-fie_engine-closure4.txt):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 151 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  crossings    5 of 5 items passed, 517 s
   PASS  drc          3 of 3 items passed, 4565 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.005482 hold_slack_ns=0.008049 timed_endpoints=26517 ...
   SIGNOFF PASS fie_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.5 ps at SS and hold +8.0 ps at FF, both in ``func`` and
``shift``; port skew 37.4 ps (limit 50), clock pin slew 35.0 ps at TT,
static IR drop 1.44% on VDD and 1.69% on VSS (estimates, the memories'
power being typical only). The 16 ``scan_out`` ports are constrained and
their crossings listed now that the partition's views carry the
``scan_out`` arcs.

``signoff run signoff/fie_engine.toml --release`` ran beside it on the
same build, with its own output folder, from 21:49 to 23:27, and passed
(runs/signoff-release-fie_engine-closure4.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5887 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fie_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The own checks ran on the signed-off netlists and parasitics twice: once
ahead of ``make signoff``'s own pass, as soon as the top's sign-off run had
written its netlist and parasitics (the figures below), and then in
``make signoff`` itself (runs/checks-closure4.txt):

.. code-block:: text

   func   slow    10.0170     0.0000       15.8014     0.0000       0            PASS
   shift  slow    216.3593    0.0000       15.8014     0.0000       0            PASS
   func   fast    132.6232    0.0000       8.6674      0.0000       0            PASS
   shift  fast    478.5683    0.0000       8.6674      0.0000       0            PASS
   fie_engine                     28566   20420   6954   1192    4.17  PASS
   pass  flat timing
   pass  SLVT share
   pass  outline and clocks
   pass  latency in all four placements
   pass  scan shift through every chain
   pass  four-state reset

The worst setup path is the same in both, ``in_data[168]`` into
``u_ingest.entry_data[168]_reg``: +5.5 ps in sign-off, +10.0 ps flat.
Hold at FF reads +8.0 ps in sign-off and +8.7 ps flat.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-closure-3 (sign-off)
     - top-closure-4 (sign-off)
   * - setup at SS (ps)
     - -6.6
     - +5.5
   * - hold at FF (ps)
     - +2.0
     - +8.0
   * - worst slew at SS (ps, limit 320)
     - 340.5
     - within limit
   * - unconstrained endpoints
     - 16
     - 0
   * - unlisted crossings
     - 16
     - 0
   * - hold buffers of the ECO stage
     - 440
     - 59
   * - flat timing, func SS setup / FF hold (ps)
     - -3.8 / +3.0
     - +10.0 / +8.7
   * - SLVT share of the top
     - 4.70%
     - 4.17%
   * - sign-off verdict
     - SIGNOFF FAIL (4 checks)
     - SIGNOFF PASS (29 checks)

Run-to-run spread
-----------------

The partition's three clean builds on 12 threads (cluster-closure-1 to
cluster-closure-3) gave identical figures. For the top, the spread between
two routes of the same inputs stood at 0.9 ps of setup and 0.4 ps of
hold (top-eco-6 against top-rebuild-1) when this was written. A second
build of the same inputs (top-rebuild-2, runs/release-1.0.rst) later
differed from top-closure-4 by 4.0 ps of setup, 1.5 ps of hold and 3.2 ps
of port skew; those figures replace the earlier pair. The sign-off margins
(+5.5 ps and +8.0 ps) are wider than that spread. The smaller ``in_`` hold margin of the routing stage (11 ps) cut
the ECO stage's hold buffers from 440 to 59, which left the ``in_`` paths
their setup: the final stage's swaps no longer lose their gains to hold.

Flow figures beside sign-off's
------------------------------

``make figures LEVEL=fie_engine`` on top-closure-4
(runs/flow-vs-signoff-top-closure-4.rst) sets the final stage's own
reckoning beside sign-off's per mode and corner. In ``func`` setup agrees
within 0.8 ps at SS, TT and FF, hold within 1.1 ps (the flow lower at FF,
by the margin that hold_reference.tcl adds on purpose), port skew and the
clock's mean arrival to 0.0 ps, and the reference arrivals within 0.5 ps.
The flow's clock pin slew (37.0 ps) is that of a macro clock pin, 1.9 ps
over the worst register pin that sign-off reports. In ``shift`` the flow
reads the clock up to 6.4 ps later, since its session keeps the clock
gates' ``when`` condition, which sign-off and the flat check drop; the
port budgets that matter are those of ``func``.

Hand-off views and bus report
-----------------------------

``make handoff`` first ran while the top's sign-off was still going. It
wrote every view of both levels, and its read-back check then stopped on
the missing ``build/signoff/fie_engine/report.json``. Run again on its own
after the ``--record`` run, the check passed; a second full ``make handoff``
then passed (exit 0, 19 minutes). The figures are in runs/handoff-views.rst.

flow/bus_report.sh stopped at its slack step on this build
(``bus_slack: shift_slow lists other endpoints than func_slow``), since
the gated ``scan_out`` ports are endpoints only in ``shift``.
checks/timing/bus_slack.py was changed to compare endpoints only between
the corners of a mode (25af106), and the report then passed on the same
files; the bus plan carries its figures.

What stays open
---------------

* The top has been routed once on these inputs; its run-to-run spread
  rests on the earlier pair above.
* The ``in_`` paths into ``u_ingest.entry_data`` still hold the worst
  setup at the top (+5.5 ps), because the entry registers' clock arrives
  before the reference register's. The margin is wider than the spread,
  but below the final stage's own 10 ps target.
