Reset order, derated views and the shift-mode constraint check
==============================================================

This record covers one change of the RTL, two of the flow and one of the
checks, built once from a clean clone: the partition as cluster-reset-1 and
the top as top-reset-1. The power work of release 1.1 (Power recovery,
release 1.1) is in the build unchanged.

Reset order at the ports
------------------------

Cause. ``in_ready`` (``fie_ingest``) and ``score_valid`` (``fie_score_out``)
were cleared by the same synchronized reset as the logic behind them. Both
registers fall at the third edge with ``rst_n`` low, so the host still
samples them high at that edge, while the logic behind them is already in
reset there: a beat taken at the third edge went into a queue that was
clearing, and a score could leave from an output stage in reset.

Fix. The port registers still clear from the synchronizer's output
(``reset_n``). The rest of the ``clk`` domain resets from a further flop
(``domain_reset_n``) one edge later, and the partitions' reset register
follows that flop. A transfer at any of the first three edges with ``rst_n``
low now reaches live logic and is discarded with the domain's state at the
fourth. The documents give the edges as sampled values, and Plan, section
Resets, counts the new stage in the 50 ns minimum (44 ns).

Test. The ports cannot tell the two orders apart: with either, ``in_ready``
and ``score_valid`` are high as sampled at the first three edges and low
from the fourth, and those transfers are lost. A probe at 16 phases gave
identical port traces for both. The difference lies
inside, and the bench may not reach inside the design, so ``fie_engine``
asserts that neither port is high at an edge at which ``domain_reset_n`` is
low (``in_ready_live``, ``score_valid_live``, after the first edge). The
bench holds twelve runs at most, so the phase sweep (16 offsets of
``rst_n`` within a ``clk`` period, with beats streaming, and with scores
leaving as well) runs at the end of ``rst_alone``.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench (12 runs)
   * - before the fix, with the assertions on its domain reset
     - FAIL in ``rst_alone``, ``both_rst`` and ``xfer_rst`` at
       ``in_ready_live``
   * - after the fix (0eb1a2c)
     - PASS, and mutants as before (survivors 6, 16, 18 and 101, with 91
       set aside by rule)

The first form of the assertions judged the random start state of the
partition's netlist simulations at the first edge, and the second sign-off
of cluster-reset-1 failed ``gatesim`` in all 24 items on it. The assertions
now skip the first edge.

Derated check arcs in the timing views
--------------------------------------

Cause. OpenSTA's ``write_timing_model`` sets the SDC's derates aside, and
the level above derates only delay arcs, so the views' setup and hold arcs
left out 5% of the block's clock insertion and input paths. The top read
hold at ``u_cluster0/bcast_feat[262]`` 9.1 ps better than flat timing did
(run record of the eighth layout), which the final stage covered with a
threshold swap margin of 14 ps into the partitions.

Fix. flow/scripts/views.tcl times each input's worst check again, first
without the derates, where it must equal the written arc within 0.01 ps,
then with them, and writes the derated margin into the arc. The hand-off
check now times the netlist under every derate line of its SDC and the view
under the global ones, and flow/views_selftest.sh (``make ci``) holds a
small block's view to its flat timing within 0.5 ps. With the cause gone,
the final stage's swap into the partitions and its margin are removed.

.. list-table::
   :header-rows: 1

   * - check
     - views before the fix
     - views after the fix
   * - self-test block, input setup / hold at SS (view minus flat, ps)
     - +11.94 / +12.72, FAIL
     - 0.00 / 0.00, PASS
   * - self-test block, input setup / hold at FF
     - +6.04 / +6.21, FAIL
     - 0.00 / 0.00, PASS
   * - routed partition, worst hold arc against the netlist, FF / SS
     - 10.79 / 19.61, FAIL
     - 0.000 / 0.000, PASS

On the routed partition (cluster-reset-1) the derated arcs lie above the
plain ones by 7.4 to 10.8 ps of hold at FF (median 9.1) and 10.7 to 19.6 ps
at SS, and by 3.9 to 30.7 ps of setup at FF and 6.8 to 47.0 ps at SS. The
first form of the script stopped on the routed partition, whose input delays
count from a reference pin that OpenSTA can neither unset nor replace. The
views' SDC now leaves input delays out, which ``write_timing_model`` sets
aside anyway.

Still not covered: a view holds one clock-to-output arc, the late one, which
a level above derates to 0.95 for the early arrival. At the partition's
outputs that arrival is up to 8.7 ps later than the netlist's at FF and
19.8 ps at SS, so hold from a view's output reads that much optimistic, and
only flat timing checks it.

Final stage: early port registers
---------------------------------

The first sign-off of top-reset-1 failed two items. Setup at SS missed by
2.2 ps from ``u_ingest.accumulator_busy_reg`` into
``u_feature_buffer.u_bank1_low``'s write enable, every data cell on the path
already SL. Port skew was 64.5 ps at SS (limit 50), six
``u_ingest.entry_data`` registers before the mean. The ECO stage had moved
port registers off their leaves and predicted each new arrival from the
leaf's old load, and its whole route then left some of them alone or
nearly so on a leaf. All of them, and the memory's clock, hang below
``wire16428``, an SL repair buffer that the routing stage put on a clock
net.

.. code-block:: text

   eco: u_ingest.entry_data\[213\]_reg/CLK (skew) stays on clknet_leaf_60_clk_regs, no leaf within 25.0 um
   worst port register 64.5 ps off the mean, 65 over 42 ps
   fail setup/func/SS: -0.002206 ns (at least 0), u_ingest.accumulator_busy_reg/QN to u_feature_buffer.u_bank1_low.u_macro/we_in

The final stage now slows clock buffers above early port registers by one
threshold flavour (``vt_swap_clock_skew``), which needs neither placement
nor routing, and its setup swaps leave every cell that drives a clock net
alone. On the same ECO database it took 15 buffers one flavour slower,
``wire16428`` among them:

.. list-table::
   :header-rows: 1

   * - figure
     - final stage before
     - final stage after
   * - setup at SS (final stage, sign-off)
     - -2.2 ps, -2.2 ps
     - +10.1 ps, +9.65 ps
   * - hold at FF (final stage, sign-off)
     - +0.8 ps, +0.8 ps
     - +0.8 ps, +0.76 ps
   * - port skew at SS (sign-off)
     - 64.5 ps, 6 of 610 over 50
     - 46.4 ps

Shift-mode constraint check
---------------------------

flow/scripts/check_stage.tcl set ``MODE`` for each mode, but the SDCs read
``SIGNOFF_MODE``, so the ``sdc/shift`` item read the ``func`` constraints
again. It now sets ``SIGNOFF_MODE``. On the partition's placed database, a
copy of its SDC with a shift-only false path to ``no_such_port`` gave
``sdc/func`` PASS and ``sdc/shift`` FAIL (STA-0366, STA-0473); the previous
script passed both.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - result
   * - cluster-reset-1
     - a clean clone, one ``make signoff`` from 30b52d0 to the partition's
       GDS and views, 12 threads; its stage inputs are those of 9ce8b59
     - three sign-off runs on one layout: the first on the bench before the
       reset-order assertions (PASS), the second on their first form
       (``gatesim`` FAIL, above), the third on 0eb1a2c: SIGNOFF PASS with
       ``--record``, 28 checks, every figure equal to cluster-power-2's
   * - top-reset-1
     - the same clone, 14 threads, from 30b52d0 up to the ECO stage and
       from 9ce8b59 again for the final stage; the commits between change
       only the final stage, the assertions (the netlist is byte-identical)
       and files that no stage reads
     - first sign-off (final stage before the clock swaps): ``slack`` and
       ``clocks`` FAIL, above; after the new final stage: SIGNOFF PASS with ``--record``, 29 checks: setup +9.65 ps (SS), hold
       +0.75 ps (FF), port skew 46.4 ps, power 320.47 mW against the goal
       of 333.0 (runs/signoff-fie_engine-reset1.txt)

Stage times of top-reset-1 on 14 threads: placement 214 s, clock tree
155 s, routing 3,830 s (1,937 hold endpoints repaired on global routes,
0 router markers), ECO stage 1,725 s (63 clock sinks moved, 482 hold
buffers, the whole top routed again), final stage 105 s. Its extracted
routing-stage figures were -47.6 ps of setup at SS and -23.2 ps of hold at
FF, and the ECO stage's repair +0.0 / +10.0 ps before its route, which read
-36.1 / +0.8 ps. The final stage's setup swaps took 522 cells one flavour
faster (-36.1 to -2.2 ps), then the clock swaps above.
