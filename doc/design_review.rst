Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. Findings R1
to R9 come from the first review and S1 to S3 from a second review of the
revised plan. S4 was found while the specification was written. The plan was then fixed as stated below. Testbench runs are
named as in ``tb/fie_engine_tb.sv``.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With S1 below the channel between the middle clusters, the broadcast
       ran east from S0 and back west to ``u_cluster0`` and
       ``u_cluster1``. The band below them then carried about 1,140 signals
       against 1,312 M4 and M6 tracks in 36 um, before straps and via
       stacks.
     - high
     - One eastbound trunk from S0, with an S1 right below each cluster's
       pin window. The busiest cut carries about 650 signals, and S0 to the
       S1 of ``u_cluster3`` is about 575 um in one cycle.
     - top global route with no overflow, per-cut signal count in the bus
       plan, flat timing of the trunk
   * - R2
     - The broadcast had only the command's valid, which leads the features
       by the lane's read latency. Stages gated by it dropped or froze the
       last items of a stream, for example slot 7 of samples 61 to 63 when
       issue stops at a leaf-pass boundary, or the last leaves of a single
       batch.
     - high
     - A separate feature valid, the command valid delayed by the lead.
       Each stage is gated by the valid of the item it holds or takes.
     - ``test=r2``
   * - R3
     - Accumulator ports were shared by the sequencer's pass, but sums
       arrive 15 cycles after issue. A tag write or score read in the first
       cycles after the leaf pass met the last-slot reads and writes of
       samples 49 to 63, and a tag or a score was lost.
     - high
     - The accumulator's own busy window, from the first slot-0 sum to the
       last slot-7 write, gives it both ports. Tag writes and score reads
       wait.
     - ``test=r3`` (a sample beat and ``score_ready`` high in each
       cycle after the last leaf issue, samples 48 to 63 checked)
   * - R4
     - The configuration was taken between batches, which may be long after
       the synchronized toggle, so a second update could change the base
       score while ``clk`` sampled it. Status crossed into the ring without
       synchronizers, and a count going from 0x0FF to 0x100 could read
       0x1FF.
     - high
     - ``clk`` copies the configuration into a shadow a fixed 2 cycles after
       the synchronized toggle's edge, and a batch takes the shadow when it
       starts. Status is counted in the ring domain from a synchronized
       batch-done toggle, and the sticky error flags pass a synchronizer
       each.
     - crossings check of the sign-off run, ``test=r4``
   * - R5
     - A reset of one domain alone gave an outcome that depended on the
       parity of earlier updates, because the toggle receiver's edge
       detector reset to 0.
     - high
     - The edge detector loads the synchronizer's output while in reset.
       The ring reset reaches ``clk`` through its own synchronizer. Either
       reset alone returns the shadow to its defaults, and the engine stays
       disabled until the next update.
     - ``test=rst_alone``, ``test=ring_rst_alone``, ``test=both_rst``, ``test=xfer_rst``
       (after even and odd update counts, from a random start state)
   * - R6
     - The walk rule's three cases overlap (a leaf-flagged spine node with
       feature 0 and threshold 0, or a missing bin against a threshold below
       255), and the model and RTL could take them in different orders.
     - medium
     - Order fixed: leaf flag, then bin 255, then the compare.
     - the generator's rule-order check on tests/cases/,
       every bench run (the cases hold both conflicts)
   * - R7
     - With ``LANES`` = 4 and 8 slots, a cluster held 32 trees and the
       engine 128, so a 256-tree model could not be loaded.
     - medium
     - ``SLOTS`` = 64 / ``LANES``, with only 4 and 8 legal. At 4 lanes a
       lane owns two node stores, a pass is 1,024 items and a batch 7,168
       cycles.
     - synthesis and bench run at ``LANES`` = 4, recorded in runs/
   * - R8
     - The budget table gave 350 ps and 550 ps at the ingest and score
       ports before the 30 ps setup uncertainty.
     - medium
     - 320 ps and 520 ps after uncertainty.
     - port timing in the sign-off run
   * - R9
     - With S1 close to each cluster's pins, a top tree balanced only to
       the partition's ``clk`` pin left the partition's insertion delay as
       skew on more than 2,000 short hops, each needing hold repair at FF.
     - medium
     - The top's tree reaches each partition's ``clk`` pin early by that
       partition's insertion delay from its routed abstract.
     - flat timing at FF, hold buffer count in runs/
   * - S1
     - The port budgets leave out clock insertion delay, so ``in_ready``
       cannot meet its 650 ps output delay.
     - high as raised
     - None needed, since the case does not hold as written. The budgets
       count from the mean clock arrival at the port registers, and the
       sign-off timing measures them the same way, so insertion delay is
       not taken from the budget. The port registers are held within
       sign-off's 50 ps of that mean.
     - port timing in the sign-off run (checks ``sdc`` and ``clocks``),
       port-register skew check
   * - S2
     - A ring reset during a batch leaves its remaining scores without the
       base score.
     - high
     - A batch copies the shadow's base score at its start and keeps it.
       The ring reset clears only the shadow, so a running batch finishes
       with its own base.
     - ``test=ring_rst_alone`` (``ring_rst_n`` alone during a leaf pass)
   * - S3
     - A reset of ``clk`` alone clears the batch-done toggle, and after an
       odd number of batches the ring counts a batch that did not complete.
     - medium
     - ``rst_n`` passes its own synchronizer into ``ring_clk`` and holds the
       batch-done edge detector loading until the cleared toggle has passed
       its synchronizer. This sets the 50 ns minimum reset length.
     - ``test=rst_alone`` (``rst_n`` alone after an odd number of completed
       batches, reading ``batch_count``)
   * - S4
     - Two batches can end a few cycles apart, when the host held back the
       first one's last scores and a short batch follows. The batch-done
       toggle then flips twice within one ring period, and neither batch is
       counted.
     - medium
     - The ``clk`` side queues batch-done events and flips the toggle at most
       once in 32 cycles, more than three ring periods.
     - ``test=reload``, at its end (a full batch's last score held until a
       short batch is scored behind it, both ending 1 to 3 cycles apart at
       five ``ring_clk`` phases, reading ``batch_count``). The same pairs run
       alone as ``test=s4``, which is not in the listed runs.
