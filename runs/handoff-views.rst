Hand-off views
==============

``fie_engine`` is placed sixteen times by the chip team, which takes it and
its partition ``fie_cluster`` as a set of views. Both sets are made from a
complete, signed-off build by one command, which also reads every view
back:

.. code-block:: text

   make handoff

It writes ``build/handoff/fie_cluster/`` and ``build/handoff/fie_engine/``
(``HANDOFF_DIR`` moves them), prints each file with its size, and exits 0
only when every read-back check passes. It starts no layout stage. It reads
the build as it stands and stops, naming the file, when an input is missing
or a tool fails. Session logs are kept in ``build/handoff/work/``. Nothing
under ``build/handoff`` is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made from
   * - ``LEVEL.gds``
     - layout (the top's holds the partition's layout four times)
     - ``build/LEVEL/6_final.gds``
   * - ``LEVEL.lef``
     - abstract with the outline, the pins, and every layer that the level
       uses blocked whole
     - ``make abstract`` for the partition, flow/scripts/abstract.tcl on
       ``build/fie_engine/6_final.odb`` for the top
   * - ``LEVEL_CORNER.lib``
     - timing view at ``slow``, ``fast`` or ``typical``
     - ``make views`` for the partition, flow/scripts/views.tcl for the top
   * - ``LEVEL.v``
     - final netlist without physical cells
     - ``build/LEVEL/6_final.v``
   * - ``LEVEL_CORNER.spef``
     - parasitics
     - sign-off's extraction, ``build/signoff/LEVEL/parasitics/{SS,FF,TT}.spef``
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of ``func`` or ``shift`` at a corner, every value resolved
     - flow/scripts/handoff_sdc.tcl
   * - ``LEVEL.limits.toml``
     - the level's limits
     - ``signoff/LEVEL.limits.toml``
   * - ``fie_engine_flat.v``
     - the ``fie_cluster`` module followed by ``fie_engine``, which
       instantiates it four times (``u_cluster0`` to ``u_cluster3``),
       hierarchical and not flattened
     - both levels' ``6_final.v``

Timing views
~~~~~~~~~~~~

Each view is written by ``write_timing_model`` in an OpenROAD session that
holds one corner only. With several corners loaded, the fast view would
take the slow clock-to-output and hide hold misses at the level above. The
level's SDC is read without ``set_driving_cell``, since
``write_timing_model`` counts the input driver into every arc from an
input, the clock's included (about 25 ps). The top is timed with its routed
wires, each partition by its own view at the same corner. Arcs through the
SRAM macros rest on their typical-only views and are estimates.
``write_timing_model`` sets the SDC's derates aside, so flow/scripts/views.tcl
then times each input's worst check again, without the derates, where it
must equal the written arc within 0.01 ps, and with them, and writes the
derated margin into the setup or hold arc. Delay arcs stay as written,
since the level above derates those itself.

A view holds a setup and a hold value from each input and one
clock-to-output arc for each output. Three properties of
``write_timing_model`` matter to the level above:

* The setup and hold values are single numbers, taken with an ideal edge
  at the pin. They do not follow the slew of the driver outside.
* The clock-to-output arc is the latest path. The netlist's earliest
  clock-to-output is shorter by up to the figures in the results below, so
  a hold check on a path from these outputs reads that much too well.
* The clock-to-output table is indexed by the load outside the level and
  leaves out the level's own wire to the pin. On the top's ``score_``
  outputs, whose wires carry up to 7.1 fF in top-closure-4, the view reads
  early by that wire's delay (up to 4.3 ps, at ``score_value[31]`` at the
  fast corner, in the results below).

Parasitics
~~~~~~~~~~

The SPEF files are sign-off's extraction of the final database. They are
taken only when sign-off's copies of the database and the netlist are byte
for byte the level's ``6_final.odb`` and ``6_final.v``. The kit's
extraction rules hold a single process corner, so the three files carry the
same wires, and the corners differ in their cells only. ``make handoff``
prints whether the three files agree apart from their header date. These are
the parasitics that sign-off and the project's flat timing check time with.
The flow's ``6_final.spef`` is the same extraction.

Constraints
~~~~~~~~~~~

Each SDC is written by ``write_sdc`` in an OpenROAD session that reads the
final database, one corner's Liberty, that corner's SPEF and then the
project's SDC, with ``SIGNOFF_MODE`` set and the clock tree built. A plain
OpenSTA session reads it without the project's scripts or sign-off's
helpers. Times are in ps and capacitances in fF. The first line sets these
units, which ``write_sdc`` leaves out.

The port budgets count from the register nearest the registers' mean clock
arrival, which the SDC finds when it is read. Sign-off reads the SDC one
corner a session, and the register differs from corner to corner (on
top-closure-4, ``trunk_feat[422]_reg`` at SS,
``u_score_out.entry_value[0][22]_reg`` at FF and
``u_accumulator.item_count[7]_reg`` at TT), so each mode has one file per
corner.

The constraint sessions and their read-back read the kit's Liberty as
sign-off does. Sign-off keeps its own copies of the SEQ files, whose clock
gates have their CLK to GCLK arcs without a ``when`` condition, and these
copies are read wherever sign-off left one in
``build/signoff/LEVEL/liberty``. With the kit's files as they stand, OpenSTA
passes no clock through a gate whose SE is held by case analysis, so in
shift the registers behind the gates go untimed (on top-eco-6, 3,072 fewer
registers reached the top's mean clock arrival in shift than in func). With
the kit's files, setup of ``fie_cluster`` in shift at SS read 9,287.3 ps
against sign-off's 9,204.7 ps (cluster-route-5), and hold of the top in
shift at TT read 17.6 ps against 13.4 ps (top-eco-6). Function mode is the
same with either. This comparison with the kit's files was made on
top-eco-6 and cluster-route-5 only, and was not repeated on top-closure-4.

Read-back checks
----------------

flow/handoff_check.sh runs after the views are written, or on its own on a
hand-off folder (``HANDOFF_DIR``). Every tool session has its own log in
``build/handoff/work/check/`` and a time limit (``HANDOFF_TIMEOUT``, 1,200 s).
The tables also go to ``build/handoff/check.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - method
     - passes when
   * - abstract and layout
     - OpenROAD reads ``LEVEL.lef`` beside the final database, and KLayout
       reads ``LEVEL.gds``.
     - The LEF's size and pins (names, count and layers) are the die's. The
       GDS has one top cell, named for the level, whose box lies within
       0.02 um of the die. The top's GDS holds four ``fie_cluster`` copies.
   * - joined netlist
     - OpenSTA links ``fie_engine_flat.v``.
     - Four hierarchical ``fie_cluster`` copies have the same cell count.
   * - Liberty
     - OpenSTA times the level's netlist with the corner's SPEF, and the
       view alone in a wrapper with the level's ports.
     - Every setup, hold and clock-to-output arc of the compared ports
       agrees within 5 ps (``HANDOFF_TOLERANCE``).
   * - constraints
     - Plain OpenSTA reads each SDC after the netlist, the corner's Liberty
       and SPEF.
     - ``read_sdc`` raises no warning or error. Setup and hold WNS equal the
       writing session's, and sign-off's to 0.0015 ps. The reference
       registers are those of sign-off's own constraints at the mode and
       corner.

Both sides of the Liberty check are timed as ``write_timing_model`` times:
``clk`` at 1,000 ps and ``ring_clk`` at 10 ns, propagated, without
uncertainty, ``scan_en`` at 0, and the compared ports at an input or output
delay of 0 against ``clk`` with 5 fF on the outputs. The netlist takes every
``set_timing_derate`` line of its level's SDC, and the view only the global
``-cell_delay`` and ``-net_delay`` lines, as a level above would. An arc is
read from the port's slack. The ports compared are the ``bcast_`` inputs
and ``leaf_`` outputs of ``fie_cluster`` and the ``in_`` and ``score_``
ports of ``fie_engine``. Ring, scan and reset ports are left out, since
their clock or exceptions keep them from this comparison. The early
clock-to-output is listed against the view's one arc and not held to the
tolerance.

.. list-table::
   :header-rows: 1

   * - exit status
     - meaning
   * - 0
     - every check passes
   * - 1
     - a view fails its check
   * - 2
     - a check could not run (missing tool or file, crash, time-out,
       unparsed result)

Results on the signed-off build
-------------------------------

``make handoff NUM_THREADS=2`` ran in a checkout of db29c46 on the build of
cluster-closure-3 and top-closure-4, while the top's sign-off runs were
still going, so the views come from the databases and parasitics that
sign-off was checking. flow/handoff.sh wrote the views in about 9 minutes. It printed
33 files, and both SPEF sets were one extraction at all three corners:

.. code-block:: text

   handoff: fie_cluster parasitics from build/signoff/fie_cluster/parasitics, one extraction for all three corners
   handoff: fie_engine parasitics from build/signoff/fie_engine/parasitics, one extraction for all three corners

flow/handoff_check.sh then stopped with status 2, naming
``build/signoff/fie_engine/report.json``, because the top's ``--record``
run writes that file only at its end:

.. code-block:: text

   handoff check: missing or empty file build/signoff/fie_engine/report.json
   make: *** [Makefile:167: handoff] Error 2

Once that run had ended with SIGNOFF PASS, ``bash flow/handoff_check.sh``
ran again on the same hand-off folder, took about 11 minutes beside the
top's ``--release`` run, and passed (exit 0). A second full
``make handoff NUM_THREADS=2`` on the same build then passed from start to
end (exit 0, 19 minutes), writing the same views and the same tables. The
tables
(``build/handoff/check.txt``), in which an arc is in ps (setup and hold at
an input, the late and early clock-to-output at an output) and a
difference is the view's figure less the netlist's:

.. code-block:: text

   hand-off views in build/handoff, times in ps

   level        die (um)           LEF (um)           GDS box (um)       pins  LEF pins  differing  GDS top      verdict
   fie_cluster  148.608 x 192.240  148.608 x 192.240  148.608 x 192.240  571   571       0          fie_cluster  PASS
   fie_engine   765.018 x 235.980  765.018 x 235.980  765.018 x 235.980  379   379       0          fie_engine   PASS

   fie_cluster pins by layer: M3 284 M5 285 M6 2
   fie_cluster LEF obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP
   fie_engine pins by layer: M5 41 M6 326 M7 10 M9 2
   fie_engine LEF obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   fie_engine GDS copies: fie_cluster 4
   fie_engine_flat.v: top 28575 cells, 4 copies of fie_cluster with 18956 cells each, PASS

   Liberty against the netlist with the same corner's parasitics, tolerance 5.0 ps
   level        corner   arc               ports  worst diff  at port              view      netlist   verdict
   fie_cluster  slow     setup             538    +0.000      bcast_feat[277]      -37.74    -37.74    PASS
   fie_cluster  slow     hold              538    -0.000      bcast_cmd_valid      52.36     52.36     PASS
   fie_cluster  slow     clock to output   20     -0.551      leaf_sum[9]          366.05    366.60    PASS
   fie_cluster  slow     early clk to out  20     +14.452     leaf_sum[8]          372.01    357.56    listed
   fie_cluster  fast     setup             538    -0.000      bcast_feat[312]      -34.15    -34.15    PASS
   fie_cluster  fast     hold              538    +0.000      bcast_feat[496]      69.81     69.81     PASS
   fie_cluster  fast     clock to output   20     -0.577      leaf_sum[9]          207.17    207.74    PASS
   fie_cluster  fast     early clk to out  20     +6.880      leaf_sum[8]          211.92    205.04    listed
   fie_cluster  typical  setup             538    -0.000      bcast_feat[384]      -33.76    -33.76    PASS
   fie_cluster  typical  hold              538    +0.000      bcast_feat[440]      64.79     64.79     PASS
   fie_cluster  typical  clock to output   20     -0.534      leaf_sum[9]          264.36    264.90    PASS
   fie_cluster  typical  early clk to out  20     +9.562      leaf_sum[8]          271.15    261.59    listed
   fie_engine   slow     setup             276    -0.000      in_data[240]         -289.41   -289.41   PASS
   fie_engine   slow     hold              276    -0.000      in_data[253]         371.56    371.56    PASS
   fie_engine   slow     clock to output   50     -3.038      score_value[31]      643.53    646.57    PASS
   fie_engine   slow     early clk to out  50     +21.356     score_valid          702.14    680.78    listed
   fie_engine   fast     setup             276    -0.000      in_data[171]         -228.07   -228.07   PASS
   fie_engine   fast     hold              276    +0.000      in_data[215]         257.25    257.25    PASS
   fie_engine   fast     clock to output   50     -4.342      score_value[31]      396.82    401.16    PASS
   fie_engine   fast     early clk to out  50     +12.227     score_valid          427.39    415.17    listed
   fie_engine   typical  setup             276    -0.000      in_data[187]         -243.00   -243.00   PASS
   fie_engine   typical  hold              276    -0.000      in_data[227]         281.23    281.23    PASS
   fie_engine   typical  clock to output   50     -3.834      score_value[31]      487.52    491.36    PASS
   fie_engine   typical  early clk to out  50     +15.673     score_valid          528.53    512.86    listed

   written constraints read back in plain sta against the netlist and the corner's parasitics, WNS against sign-off's
   level        mode   corner   setup WNS   hold WNS    as written         sign-off           messages  references  verdict
   fie_cluster  func   slow     233.9688    52.9806     233.9688 52.9806   233.9690 52.9810   0         same        PASS
   fie_cluster  func   fast     441.5764    13.5664     441.5764 13.5664   441.5760 13.5660   0         same        PASS
   fie_cluster  func   typical  388.2807    34.3011     388.2807 34.3011   388.2810 34.3010   0         same        PASS
   fie_cluster  shift  slow     9233.9692   52.9806     9233.9692 52.9806  9233.9690 52.9810  0         same        PASS
   fie_cluster  shift  fast     9441.5764   13.5664     9441.5764 13.5664  9441.5760 13.5660  0         same        PASS
   fie_cluster  shift  typical  9388.2804   34.3011     9388.2804 34.3011  9388.2800 34.3010  0         same        PASS
   fie_engine   func   slow     5.4817      15.8014     5.4817 15.8014     5.4820 15.8010     0         same        PASS
   fie_engine   func   fast     134.8890    8.0486      134.8890 8.0486    134.8890 8.0490    0         same        PASS
   fie_engine   func   typical  98.1943     13.7681     98.1943 13.7681    98.1940 13.7680    0         same        PASS
   fie_engine   shift  slow     216.3593    15.8014     216.3593 15.8014   216.3590 15.8010   0         same        PASS
   fie_engine   shift  fast     478.5683    8.0486      478.5683 8.0486    478.5680 8.0490    0         same        PASS
   fie_engine   shift  typical  376.3374    13.7681     376.3374 13.7681   376.3370 13.7680   0         same        PASS

Every port arc of both levels' Liberty views lies within 4.4 ps of the
netlist with the same corner's parasitics (tolerance 5.0 ps), the largest
differences being the top's ``score_`` output wires above. The written
constraints, read back in plain ``sta`` without the project's scripts,
give sign-off's WNS at every mode and corner to 0.001 ps.

Results on the build of release 1.1
-----------------------------------

``make handoff`` ran in the clone of top-reset-1 and cluster-reset-1 after
``make signoff`` and passed (runs/handoff-check-reset1.txt). Its first three
runs stopped in the top's slow view, each on a re-timed arc that did not
equal the written one (a launch edge 9 ns before a ``ring_clk`` capture,
a PathEnd method that this OpenSTA lacks, the reset inputs' path-delay
ends); commits 11fd638, 90e23ec and 6514809 mended flow/scripts/views.tcl,
which then derated 1,216 check arcs of 303 inputs of the top.

The build of release 1.1 is top-reset-3 on cluster-reset-3 (runs/release-1.1.rst).
``make handoff`` ran in its clone after the second ``make signoff`` and
passed at the first run, 04:53 to 05:04 (runs/handoff-check-reset3.txt).
Every setup and hold arc of both levels equals the netlist under the
derates to 0.001 ps; the partition's figures are those of cluster-reset-1,
and at the top's outputs the early clock-to-output of the view is later
than the netlist's by up to 15.1 ps at fast and 24.5 ps at slow, at
``score_valid``. The written constraints read back give sign-off's WNS at
every mode and corner to 0.001 ps (top, func: +10.51 ps at slow, +6.17 ps
of hold at fast).

.. code-block:: text

   fie_cluster  fast     hold              538    +0.000      bcast_feat[451]      74.37     74.37     PASS
   fie_cluster  fast     early clk to out  20     +8.711      leaf_sum[15]         219.53    210.82    listed
   fie_engine   slow     clock to output   50     -3.471      score_value[31]      733.17    736.64    PASS
   fie_engine   slow     early clk to out  50     +23.962     score_valid          673.76    649.80    listed
   fie_engine   func   fast     135.1924    0.7556      135.1924 0.7556    135.1920 0.7560    0         same        PASS
   handoff check: PASS

Every setup and hold arc of both levels equals the netlist under the
derates to 0.001 ps. The check's arc section, run on the routed partition
with views of the script before the derated arcs, failed by 10.79 ps of
hold at fast and 19.61 ps at slow. The early clock-to-output of a view is
later than the netlist's by up to 8.7 ps at fast and 19.8 ps at slow at the
partition's outputs, and by up to 14.6 and 24.0 ps at the top's, so a hold
check from these outputs at the level above reads that much optimistic.

Faults
~~~~~~

The fault runs were made on the hand-off folder of cluster-route-5 and
top-eco-6 and were not repeated on top-closure-4. The check ran once on a
copy of that folder with three bad inputs, and failed with status 1 on
exactly these items:

.. list-table::
   :header-rows: 1

   * - bad input
     - expected failure
     - seen
   * - ``fie_engine_slow.lib`` replaced by ``fie_engine_fast.lib``, a view
       from another corner
     - the top's Liberty rows at slow
     - setup +152.0 ps (``in_data[253]``), hold -165.9 ps, clock to output
       -297.8 ps (``in_ready``), all FAIL; every other Liberty row passed
   * - ``fie_cluster_func_slow.sdc`` with a false path from a pin that does
       not exist
     - that file's read-back
     - 2 messages (Warning 363, pin not found, and Warning 471, no valid
       objects for ``-from``), FAIL; the other 11 files passed
   * - ``fie_engine.lef`` without its ``score_ready`` pin
     - the top's abstract row
     - 378 LEF pins against 379, ``score_ready`` differing, FAIL

The check stopped at once with status 2, naming the file, on a hand-off
folder without ``fie_cluster.gds``. flow/handoff.sh, run on a copy of the
build without ``build/fie_cluster/views/fie_cluster_fast.lib``, stopped
with status 1 before writing anything, naming that file. With sign-off's SS
parasitics of ``fie_cluster`` replaced by a broken file, it stopped at the
first constraint session with status 1 and named that session's log, which
holds the SPEF's syntax error.

Not run or not checked
----------------------

* The first ``make handoff`` on this build failed, because its check ran
  before the top's sign-off had ended; the second passed. The target has
  no prerequisites, so it never starts a stage, whatever the state of the
  stamps.
* The LEF's obstruction layers are listed, not compared with the wires.
* The early clock-to-output is listed and held to no limit.
* The joined netlist is linked, not timed. Flat timing across both levels
  is the project's own check (checks/timing/flat.sh).
* Ring, scan and reset ports are not in the Liberty comparison.
