Eighth layout
=============

The eighth pass started from top-route-12's routed database and took on
what its sign-off left open: hold at FF on 14 endpoints, clock slew at TT
on one pin and port skew at FF on one register. Neither the partition nor
the top's stages up to routing ran again: no script that they use
changed. All runs on 14 threads.

Diagnosis on top-route-12
-------------------------

Scratch sessions on top-route-12's final database with its extracted
parasitics:

* Clock slew at TT (62.3 ps, limit 60): ``clknet_leaf_30_clk_regs``,
  driven by a BUFx8 at (52.1, 112.6) um, reached from y = 111 to 166 um;
  ``u_ingest.entry_data[450]_reg`` sat at (41, 166) um. Its neighbour
  ``clknet_leaf_29_clk_regs`` reached as far (``entry_data[192]_reg`` at
  (41, 168) um, 55.6 ps). Both took registers moved by the clock-tree
  stage's port-skew pass (flow/scripts/port_skew.tcl), which takes a
  clock net as a candidate when any of its sinks lies within reach of the
  register, however far its buffer stands. That pass is unchanged here; its
  long leaves are the reason for the clock-sink moves below.
* Port skew at FF: ``u_score_out.score_bank_reg`` hung on
  ``clknet_leaf_89_clk_regs`` at the east end, 51.6 ps after the top
  registers' mean at FF. port_skew.tcl did not take it as a port
  register: it follows only the ``in_`` inputs and ``score_`` outputs, and
  this register is reached from the ``score_ready`` input.
* Hold at FF: 41 endpoints under 0 on the extraction (-11.8 ps), as
  sign-off read them.

ECO stage (top-eco-6)
---------------------

flow/scripts/eco.tcl was rewritten, and runs by default for the top
(``make gds``; ``ECO=0`` leaves it out). It reads the routing stage's
database and extraction at SS, TT and FF and:

1. moves clock sinks over 54 ps of slew at TT, and port registers more
   than 42 ps off the mean at any corner, to a leaf of the same root whose
   buffer stands within 25 um. Port registers are all registers on a path
   from a data input or to a data output: 677 here.
2. repairs hold with 10 ps to spare;
3. legalizes only the new and resized cells, takes off the wires of every
   signal and clock net, and routes the whole top again on its global
   routes (those of changed nets renewed by an incremental global route).

Lines from its log (``build/fie_engine/logs/5_eco.log``, two of the eight
moves shown); the before and after lines condense its reports
``eco_before.rpt``, ``eco_clocks_before.rpt``, ``eco_corners.rpt`` and
``eco_clocks.rpt``:

.. code-block:: text

   before:  slow setup wns -29.6 ps (before the final stage's swaps)   fast hold wns -11.8 ps
            worst clock sink slew at typical 62.3 ps, 7 sinks over 54 ps
            worst port register 51.6 ps off the mean (u_score_out.score_bank_reg at fast)
   eco: u_ingest.entry_data\[450\]_reg/CLK (slew) from clknet_leaf_30_clk_regs to clknet_leaf_62_clk_regs, 6.9 ps from the own arrival
   eco: u_score_out.score_bank_reg/CLK (skew) from clknet_leaf_89_clk_regs to clknet_leaf_99_clk_regs, 3.1 ps from the mean
   eco: 8 clock sinks moved
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   eco: 29414 cells held in place, 171 new or resized
   eco: 155080 of 155314 fillers and decaps put back
   eco: wires of 30717 nets taken off
   router markers after each pass: 9980 1150 644 21 24 3 0
   after:   slow setup wns -28.3 ps   fast hold wns +3.0 ps   typical hold wns +17.5 ps
            worst clock sink slew at typical 45.7 ps, 0 sinks over 54 ps
            worst port register 30.1 ps off the mean (u_ingest.entry_data[494]_reg at slow)
   5_eco done in 1902 s

Hold came out 7 ps below the margin after the new route (+10.0 on the
repair's estimate, +3.0 extracted), in line with the 7 ps that ``signoff help closing`` gives for a whole
re-route (section "asap7, at 20,000 cells and more").

Final stage: three tries on the same ECO database
-------------------------------------------------

Each was followed by ``signoff run signoff/fie_engine.toml --only
clocks,slack,electrical`` (about 3 minutes). Clocks and electrical passed
all three times.

.. list-table::
   :header-rows: 1

   * - final stage
     - swaps to SL
     - flow: setup SS / hold FF (ps)
     - sign-off: setup / hold (ps)
   * - threshold swaps with a hold floor of 0 (as top-route-12)
     - 674
     - +4.2 / +1.9
     - +9.1 / -1.1 at FF, 1 endpoint (``in_data[213]``)
   * - without flow/scripts/flat_mean.tcl, floor 5
     - 1,568
     - 0.0 / +3.0
     - +13.1 / -6.3 at FF, 13 endpoints (``in_data[211]``)
   * - flat_mean.tcl, hold counted from sign-off's FF reference, floor 5
     - 762
     - -1.4 / +1.8
     - +9.9 / +2.7 (``in_data[229]`` into ``entry_data[485]_reg``)

Cause of the first miss: the swaps took the four hold buffers of
``in_data[213]`` (BUFx2, R) and its input buffer to SL. The flow read
+9.8 ps on that path and sign-off -1.1 ps. The SDC counts the port budgets
from the register that ``at_mean_arrival`` chooses. Sign-off times one
corner a session, so at FF its reference is ``trunk_feat[326]_reg``, the
top register nearest the top registers' mean at FF alone (0.312 ns early
arrival). The flow, with every corner loaded and flat_mean.tcl, takes one
register for all corners (``accumulate_sum[74]_reg`` with FF alone, 0.323
ns; ``u_accumulator.pair_low[14]_reg`` with all three). The flow therefore
read hold at the clk input ports about 11 ps better than sign-off.
Leaving flat_mean.tcl out did not mend it: its one reference for three
corners was no nearer sign-off's at FF, and the swaps needed at SS
doubled.

Fix (flow/scripts/hold_reference.tcl, final stage only): before the
swaps, the clk input ports get a second, flow-only minimum input delay,
lower by the gap between the two references at FF plus 1 ps. In
top-eco-6's final stage that was 12.3 ps (``load_data[149]_reg`` against
``u_accumulator.pair_low[14]_reg``). The swaps then keep 5 ps of hold at FF
on that reckoning (``vt_swap_setup 10 5``).
Seven cells on paths that are short of both setup at SS and hold at FF
were swapped and taken back in each of rounds 2 to 8. The final stage's
own setup at SS reads -1.4 ps, counted with flat_mean.tcl's reference.
Sign-off's setup reads +9.9 ps.

Still weak, not changed here
----------------------------

* The ECO stage repairs hold with flat_mean.tcl's one reference, so its
  10 ps margin at the clk input ports is about 11 ps less on sign-off's
  reckoning. The worst sign-off hold (+2.7 ps) is on such a port.
* The clock-tree stage's port-skew pass still takes a leaf as a candidate
  by its nearest sink rather than its buffer, and still finds port
  registers from the ``in_`` and ``score_`` data ports only. The ECO stage
  repairs what that leaves; a change there needs a new route of the top.

Sign-off and own checks on top-eco-6
------------------------------------

With the three final-stage tries behind it, ``signoff run
signoff/fie_engine.toml -j 8 --record`` on top-eco-6 gave SIGNOFF PASS (29
passed; drc 2,168 s) with setup +9.9 ps and hold +2.7 ps. The project's own
checks on the same netlists and parasitics then passed, flat timing
included, with a hold WNS of "-0.0" ps at FF in func mode. That was a
miss: ``bcast_feat[1798]_reg`` into ``u_cluster0/feat_q[262]_reg`` read
-0.046 ps. The flat check rounded its WNS to 0.1 ps before it compared
it with 0, so -0.046 ps became -0.0 and passed. checks/timing/flat.tcl
now records the WNS and TNS to 0.0001 ps, and checks/timing/flat.sh
accepts only that form. Run again on the same inputs, the check failed
(func, FF: -0.0461 ps).

Cause: the top's timing with the partition's Liberty view read +9.1 ps
at ``u_cluster0/bcast_feat[262]``, and flat timing read the same path
about 9 ps worse. At FF, 12 partition inputs had less than 10 ps with the
view, and 116 less than 15 ps, all in ``u_cluster0``. Fix
(``vt_swap_hold_partitions`` in flow/scripts/vt_swap.tcl, called by the
top's final stage after the setup swaps): on every path into a
partition's input with under 14 ps of hold at FF, the top's cells go from
L or SL to R, the slowest flavour. A swap is taken back if it makes a
path miss 10 ps of setup at SS. On top-eco-6 that touched 100 inputs and
swapped 102 cells (the launching ``bcast_feat`` registers and their
inverters), and took none back. Setup at SS and hold at FF in the final
stage did not move. Flat timing with the new netlist and the previous
sign-off's parasitics (the wires are unchanged) read +2.99 ps hold at FF
and +4.6 ps setup at SS.

Sign-off of the final database
------------------------------

After the final stage ran again with 7407e7c, ``signoff run
signoff/fie_engine.toml -j 8 --record`` gave SIGNOFF PASS, 29 passed
(runs/signoff-fie_engine.txt; drc 2,354 s). Figures from that run:

* setup +9.1 ps (worst corner), hold +2.9 ps (FF);
* clock slew at TT 45.7 ps (limit 60), port skew at most 31.1 ps at SS
  (limit 50);
* IR drop 1.44% on VDD and 1.69% on VSS (estimates: the memories' power
  views are typical only);
* runs/signoff.csv now holds the top's figures.

Own checks on its netlists and parasitics (runs/checks-eco6.txt):

* flat timing passes: setup +4.6 ps (func, SS), hold +3.0 ps (func and
  shift, FF);
* the SLVT share is 3.70% in the top and 1.05% over the chip;
* the outline and clock figures pass, the latency simulation passes in all
  four placements, and the scan shift passes through every chain;
* the four-state reset simulation fails as before (a listed miss).

Rebuild from a clean checkout (top-rebuild-1)
---------------------------------------------

A fresh clone of a378994 built the top from synthesis to GDS on 14
threads (``make LEVEL=fie_engine NUM_THREADS=14 gds``) in a build folder of
its own, with the partition's build of cluster-route-5 copied in. Before
its final stage ran, the clone was brought to 46f7d7f: its final-stage
scripts are those of 7407e7c, and no other stage's scripts changed after
a378994.

* Synthesis to the clock tree repeated top-route-12 exactly: every report
  of those stages is byte for byte the same.
* The routing stage's global routes and repairs repeated too (its global
  timing and electrical reports are the same). Detailed routing did not
  repeat on 14 threads: markers after each pass 9949 1134 695 28 6 6 0,
  against 9962 1249 650 13 2 2 0. The extracted wires differ: setup at SS
  -11.9 ps against -18.3 ps, hold at FF -16.1 ps against -13.3 ps.
  So a pinned thread count did not make this router repeat its result here.
* ECO stage: 10 clock sinks moved, 121 hold buffers, markers 10017 1122
  722 15 5 5 0. Extracted: setup at SS -26.5 ps, hold at FF +3.3 ps, worst
  clock sink slew at TT 47.5 ps.
* Final stage: 689 cells to SL, then 27 cells to R on 25 partition
  inputs. Its own setup at SS is +0.1 ps and its hold at FF +0.7 ps.
* ``signoff run signoff/fie_engine.toml -j 8`` in the clone: SIGNOFF PASS,
  29 passed (runs/signoff-fie_engine-rebuild.txt). Lock is not applicable
  there, because the clone stands outside the project's folder. Setup is
  +8.2 ps and hold +2.5 ps, and record passes: every figure lies within its
  margin of runs/signoff.csv.
* Own checks on the clone's sign-off netlists and parasitics: flat timing
  passes (setup +8.2 ps at SS, hold +3.3 ps at FF in both modes), and so do
  the SLVT share (3.45% top, 0.98% chip), outline and clocks, latency and
  scan shift. Four-state fails as on top-eco-6.

The layout in ``build/`` is top-eco-6's. A rebuild passes sign-off with
slightly different figures, because the router does not repeat.
