Plan
====

Bogan-FIE scores batches of 64 tabular samples against a gradient-boosted
forest of up to 256 trees of depth 6 over 64 features, at 32 node
evaluations per cycle. It is built in ASAP7 for a 1.0 GHz clock, as two
levels. The tree-cluster partition ``fie_cluster`` is hardened once and
placed four times inside the top ``fie_engine``, as ``u_cluster0`` to
``u_cluster3`` from west to east. Ports, ring registers and the outcome of
requests that meet are specified in Interface and are not repeated here.

Design
------

Model and data
~~~~~~~~~~~~~~

A sample is 64 features of 8 bits, a 512-bit vector that arrives in two
256-bit beats. A node is 16 bits and holds a feature number, a threshold
bin, a missing direction and a leaf flag. A leaf is a 16-bit two's
complement value. The score of a sample is the 32-bit sum of the base score
from the configuration and the 256 leaves that the sample reaches. The node
format, the walk rule and the node store image are given in Interface,
sections Data formats and Node store image. A model with fewer trees is
padded with trees whose leaves are zero.

Levels and units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - first estimate
     - first synthesis
     - planned size
     - macros
   * - ``fie_cluster``
     - 4
     - 21,000
     - 13,682
     - 13,722
     - 8 ``fakeram7_64x256`` node stores, 4 ``fakeregfile_128x64`` index
       memories
   * - ``fie_engine``
     - 1
     - 17,000
     - 13,758
     - 15,274
     - 4 ``fakeram7_64x256`` feature buffers, 1 ``fakeregfile_64x64``
       accumulator

The first estimate was about 101,000 cells. The first synthesis at 8 lanes
gives 13,682 cells a cluster and 13,758 in the top, so the engine places
about 68,500 cells before scan, clock trees and repair, and 53 macros. A lane
is about 1,450 cells. At 4 lanes the cluster synthesizes to about 9,800
cells, further from the estimate, so ``LANES`` stays at 8 and the planned
sizes above are corrected to the synthesized ones. The figures come from
the trial-netlist run in runs/. The planned sizes are those of the frozen RTL
at 8 lanes, as synthesized for layout. The sign-off limits set the size
figure at twice the first estimates (42,000 and 34,000 cells), so that the
size check, which allows 1.5 times that figure, bounds the netlist without
failing on synthesis settings alone.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - function
   * - top
     - ``fie_ingest``
     - ``u_ingest``
     - west-edge input registers, skid buffer, beat decode, bank fill, tag
       writes
   * - top
     - ``fie_feature_buffer``
     - ``u_feature_buffer``
     - two banks of two 64x256 macros (``u_bank0_low``, ``u_bank0_high``,
       ``u_bank1_low``, ``u_bank1_high``) for the low and high halves of a
       sample
   * - top
     - ``fie_sequencer``
     - ``u_sequencer``
     - bank ownership, batch, pass and item counters, issue, stalls, load
       data
   * - top
     - ``fie_bcast_station``
     - ``u_s0``, ``u_s1_0`` to ``u_s1_3``
     - broadcast station S0, and one S1 below each cluster
   * - top
     - ``fie_leaf_station``
     - ``u_leaf_c{c}_{k}``, k = 0 to 2
     - three leaf-sum return stations for each cluster
   * - top
     - ``fie_accumulator``
     - ``u_accumulator``
     - four-way add and read-modify-write of the 64x64
   * - top
     - ``fie_score_out``
     - ``u_score_out``
     - score reads, output FIFO, east-edge output registers
   * - top
     - ``fie_ring``
     - ``u_ring``
     - configuration ring in ``ring_clk`` and its crossings
   * - cluster
     - ``fie_bcast_in``
     - one
     - input registers of the ``bcast_`` ports, fan-out to the lanes
   * - cluster
     - ``fie_lane``
     - ``u_lane0`` to ``u_lane{LANES-1}``
     - node read, node and feature select, compare, next index
   * - cluster
     - ``fie_index_mem``
     - one
     - four 128x64 two-port memories, ``u_rf0`` to ``u_rf3``
   * - cluster
     - ``fie_leaf_tree``
     - one
     - pairwise sum of the lanes' leaves, one register per level
   * - cluster
     - ``fie_sram_64x256``
     - ``u_store0`` to ``u_store7``
     - node stores

SRAMs, clock gates and synchronizers are used only through wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - contains
   * - ``fie_sram_64x256``
     - ``fakeram7_64x256`` as ``u_macro``
   * - ``fie_rf_128x64``
     - ``fakeregfile_128x64`` as ``u_macro``, read and write clocks tied to
       ``clk``
   * - ``fie_rf_64x64``
     - ``fakeregfile_64x64`` as ``u_macro``
   * - ``fie_clock_gate``
     - ``ICGx2_ASAP7_75t_L`` as ``u_icg``, SE on ``scan_en``
   * - ``fie_sync``
     - two flip-flops (``meta``, then ``out``) with no reset and no logic
       between them

The kit ships no usable behavioral model for these macros. The models in
models/ are the project's, with the LEF's pin names and directions. A read
and a write of one register-file address at the same edge return the old
data.

Lanes and slots
~~~~~~~~~~~~~~~

``LANES`` is set in the package ``fie_pkg`` and never overridden at an
instance. A cluster holds 64 trees at any size, and the package derives
``SLOTS`` = 64 / ``LANES`` tree slots per lane. Only 4 and 8 are legal. The
engine is built with 8. A build with 4 is accepted, with throughput in
proportion. The lane count moves logic cells only, since the node stores are
fixed by the model.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES`` = 8 (built)
     - ``LANES`` = 4
   * - ``SLOTS``, ``SLOT_BITS``
     - 8, 3
     - 16, 4
   * - node stores per lane
     - 1 (store l)
     - 2 (stores 2l and 2l+1, store 2l + slot[3] holds slot[2:0])
   * - index memory, address
     - slot[2:1], {slot[0], sample}
     - slot[3:2], {slot[1], sample}, 32-bit half slot[0]
   * - items per pass (``PASS_ITEMS``)
     - 512
     - 1,024
   * - cycles per batch
     - 3,584
     - 7,168
   * - node evaluations per cycle
     - 32
     - 16

At 4 lanes an index word holds two slots and each is written with its half
of the mask. The store numbering, and with it the tree numbering of
Interface, section Node store image, is the same at both sizes.

.. list-table::
   :header-rows: 1

   * - package constant
     - value
   * - ``LANES``
     - 8
   * - ``SLOTS``
     - 64 / ``LANES``
   * - ``SLOT_BITS``
     - $clog2(``SLOTS``)
   * - ``ITEM_BITS``
     - 6 + ``SLOT_BITS``
   * - ``PASS_ITEMS``
     - 64 x ``SLOTS``
   * - ``LEAD``
     - 4
   * - ``LEAF_SUM_BITS``
     - 19
   * - ``ISSUE_TO_ACC``
     - 15
   * - ``OP_COMPARE``, ``OP_LEAF``, ``OP_LOAD``
     - 0, 1, 2
   * - ``CLUSTER_SCAN_CHAINS``
     - 4
   * - ``ENGINE_OWN_SCAN_CHAINS``
     - 5 (4 on ``clk``, 1 on ``ring_clk``)
   * - ``ENGINE_SCAN_CHAINS``
     - 21

The leaf sum of a cluster adds eight 16-bit leaves and needs 19 bits. At 4
lanes it needs 18 and is sign-extended to 19.

Schedule
--------

A batch evaluates one bank of 64 samples in 7 passes. The passes at depths 0
to 5 compare, and the pass at depth 6 reads the leaves. A pass issues
``PASS_ITEMS`` items, one per cycle with no gap, in slot-major order (at 8
lanes slot = item[8:6] and sample = item[5:0]). An item (slot t, sample s)
is broadcast to all four clusters, and each lane evaluates its own tree in
slot t for sample s. At 8 lanes a pass is 512 items and a batch 7 x 512 =
3,584 cycles. A batch is evaluated for all 64 sample positions whatever its
fill.

Ingest fills bank 0 and bank 1 alternately. Batches are evaluated in the
order in which their banks closed. The next batch's first pass follows the
leaf pass with no gap when its bank is closed and the shadow's enable is 1.
Full batches then complete every 3,584 cycles, and the pipeline fill adds to
latency only. A bank returns to ingest when the last score of its batch has
left the score port, about 90 cycles into the next batch with
``score_ready`` high (the accumulation ends about 17 cycles after the leaf
pass's last issue, and 64 score reads follow). Its tag writes must be done
before that batch's own accumulation starts, 3,072 + 15 = 3,087 cycles into
it, which leaves about 3,000 cycles for the 128 beats of a full bank.

Each item reads the index word of its (sample, slot) in cluster cycle 0 and
writes it back in cycle 5. The same word is read next by the same item of
the following pass, ``PASS_ITEMS`` cycles later (512 at 8 lanes). The update
in place therefore needs no bypass. The depth-0 pass uses index 0 and reads
nothing.

Issue waits in two cases. Before the first item of a leaf pass, every score
of the previous batch must have been read from the accumulator. A model word
at the head of ingest waits until every earlier batch has been scored and is
then issued as a load item. Loads are therefore issued only while no batch
is in flight.

Pipeline and latencies
----------------------

Times below count from issue, the edge n at which the sequencer's command
output register captures an item. Cluster cycle k is the cycle that starts
at edge n + 4 + k, with the command in the cluster's input register in cycle
0.

Cluster pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - compare and leaf items
     - load item
   * - 0
     - index-memory read address applied (memory and address as in Lanes
       and slots), none at depth 0
     - ``bcast_feat[255:0]`` written to store ``bcast_load_lane``, word
       ``bcast_load_word``, when ``bcast_load_en`` is high
   * - 1
     - index word at the memory output, each lane's 8-bit field (6 bits
       used) registered
     -
   * - 2
     - node-store word and node position computed from depth, slot and
       index, address applied to the store
     -
   * - 3
     - node word at the store output, 16-bit node selected (16:1) and
       registered
     -
   * - 4
     - feature vector in the feature register, the node's feature field
       selects one byte (64:1), byte and node registered. For a leaf item
       the registered node is the leaf value, and the first level of the
       leaf tree adds
     -
   * - 5
     - compare: the walk rule gives r, and index 2i + r is written back
       (the whole word at 8 lanes, the masked half at 4). Leaf: second
       level
     -
   * - 6
     - leaf: third level, registered into ``leaf_sum``
     -
   * - 7
     - leaf: ``leaf_sum`` and ``leaf_valid`` in their output registers
     -

At 4 lanes the leaf tree has two levels and a delay stage, which keeps the
sum in cycle 7.

The command leads its feature vector by ``LEAD`` = 4 cycles. The byte select
in cycle 4 needs the node's feature field, which is registered at the end of
cycle 3. The node needs the node word (address in cycle 2, word in cycle 3),
and the word address needs the index (address in cycle 0, data in cycle 1).
A shorter lead would stall the lane, and a longer one would only add
registers.

A load has no index or node to read. Its data travels with its command and
reaches the feature register in cycle 0. The sequencer takes the model word
from ingest at issue n into a load-data register, copies it at n + 1 into a
second one that stands parallel to the feature SRAM outputs, and S0 selects
it at n + 2 in place of the bank output. S0 would otherwise take the
features of the item issued at n - 4 at that edge. This is safe because
loads are issued only with no batch in flight. The load enable is one bit
per cluster, decoded from ``in_tag[10:9]``, and the lane and word come from
``in_tag[8:6]`` and ``in_tag[5:0]``.

Broadcast
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - command
     - features of a compare or leaf item
   * - n
     - issue register
     -
   * - n + 1
     - stage 1
     -
   * - n + 2
     - S0
     -
   * - n + 3
     - S1 of each cluster
     -
   * - n + 4
     - cluster input register (cycle 0)
     - feature address register {bank, sample} loaded
   * - n + 5
     -
     - both macros of the bank read
   * - n + 6
     -
     - S0 captures the bank output
   * - n + 7
     -
     - S1 of each cluster
   * - n + 8
     -
     - cluster feature register (cycle 4)

The broadcast latency is 4 cycles from the feature address register to the
input register of every cluster: the SRAM read, S0, S1 and the cluster's
register. Each S1 captures at n + 7 and each cluster at n + 8, and the
latency is the same in all four placements. The feature valid is the command
valid delayed by ``LEAD`` in the sequencer, and for a load it goes with the
command.

Every station and pipeline stage is gated or enabled by the valid of the
item that it holds or takes, never by a valid that travels ahead of it. A
stage keyed to the command valid would drop or freeze the last items of a
stream, because the command valid falls four cycles before their features
arrive.

Leaf return and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cluster's ``leaf_sum`` register captures at m = n + 11. Three leaf
stations capture at m + 1, m + 2 and m + 3, and the accumulator's input
register at m + 4 = n + 15. The return is 4 cycles for all four clusters, so
the issue-to-accumulator latency ``ISSUE_TO_ACC`` is 4 + 7 + 4 = 15 cycles.
``leaf_valid`` travels with the sum.

The accumulator's input register takes the four clusters' sums and valid. An
item counter follows issue order and gives sample and slot. The first slot
writes the base score plus the four sums into word[31:0], later slots add to
it, and the last slot (7 at 8 lanes) leaves the final score in the word.
Each add is a registered read, an add and a write with the mask [31:0]. The
tag of sample s in bank b is held in word[s][32 + 16b +: 16] and written by
ingest with its mask. A batch uses the base score that was copied from the
shadow when it started.

The accumulation owns both accumulator ports during its busy window. The
window opens when the first slot-0 sum of a leaf pass is in the input
register, 15 cycles after the pass's first issue, and closes with the last
write of the last slot. That write follows the last sum (in the input
register 511 + 15 = 526 cycles after the first issue at 8 lanes) by its read
and add. The window is thus the leaf pass delayed by 15 cycles and a few
cycles longer. Tag writes and score reads wait outside it. The scores of a
batch are read after its window closes, samples 0 to N - 1 for a batch of N
samples, into a small FIFO in front of the score port. ``fie_score_out``
then reports to the sequencer when every score has been read, and to the
sequencer, ingest and ring when the last score has left the port.

Clocks, resets and modes
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - configuration ring

Clock uncertainty is 30 ps for setup and 8 ps for hold. Setup is timed at
SS, 0.63 V, 100 C, and hold at SS and FF. There are two modes. In ``func``
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at 100
MHz.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - update toggle
     - ``ring_clk``
     - ``clk``
     - toggle, ``fie_sync``, edge detector, shadow copy
   * - configuration (``base_score``, ``enable``)
     - ``ring_clk``
     - ``clk``
     - 33 bits, stable while the shadow copy reads them
   * - batch-done toggle
     - ``clk``
     - ``ring_clk``
     - toggle, ``fie_sync``, edge detector, 16-bit ``batch_count``
   * - error flags 0 and 1
     - ``clk``
     - ``ring_clk``
     - sticky, ``fie_sync`` per bit, captured by an update
   * - ``rst_n``
     - pin
     - ``clk`` and ``ring_clk``
     - a ``fie_sync`` in each domain
   * - ``ring_rst_n``
     - pin
     - ``ring_clk`` and ``clk``
     - a ``fie_sync`` in each domain

An update toggles a flag in the ring domain. In ``clk`` the flag passes a
``fie_sync``, an edge detector finds the change, and the configuration is
copied into the shadow 2 cycles after the edge is seen. The copy lands at
most 6 ``clk`` cycles after the ``ring_clk`` edge that took the update (up
to 3 edges through the synchronizer, 1 to see the edge, 2 to the copy),
inside the limit of Interface, section Configuration ring. The configuration
bits cross without synchronizers. They changed at the same ring edge as the
toggle and cannot change again for 10 ``clk`` cycles, and the 2 extra cycles
leave them several periods to settle. Every crossing path is bounded to 1 ns
by a maximum delay that ignores clock latency, with no hold check, except
the configuration into the shadow. That path is bounded to 2 ns, because the
copy comes at least four ``clk`` cycles after the configuration changes.

A batch copies the shadow's enable and base score into its own registers
when it starts and keeps that base to its last score. The ring's status is
made in the ring domain. A batch-done toggle, flipped when a batch's last
score leaves the port, is synchronized into ``ring_clk`` and counted. Two
batch-done events can come only a few cycles apart, when the host has held
``score_ready`` low and a short batch follows. The toggle would then flip
twice within one ring period and neither batch would be counted. The ``clk``
side therefore flips the toggle at most once in 32 cycles (3.2 ring periods)
and holds one further event until then. A third event cannot come in that
time, since the next leaf pass starts only after the earlier scores have
been read into the FIFO and lasts 512 cycles. The error flags only rise
until a reset, and each passes a synchronizer of its own. An update captures
the synchronized flags and count, and nothing else from ``clk``.

An edge detector behind a toggle synchronizer loads the synchronizer's
output while its own domain is in reset, and also while the crossing's
source domain is, through that reset's synchronizer. No reset can therefore
make a false edge in either direction.

Resets
~~~~~~

Both resets are asynchronous, active low, and pass a ``fie_sync`` in their
own domain on their raw level. The synchronized level then acts
synchronously, and no flip-flop has an asynchronous reset. Only control
state is reset, and wide datapath registers have no reset. In ``clk`` the
port handshakes (``in_ready``, ``score_valid``) clear from the synchronized
``rst_n``, and the rest of the domain from a register behind it, one edge
later. A transfer that the ports pass at the last edge before they fall
therefore reaches live logic and is discarded with the domain's state.
Each cluster's ``rst_n`` comes from one more register behind that one. ``rst_n`` also reaches ``ring_clk`` through its own
``fie_sync`` and holds the batch-done edge detector in its loading state.
``ring_rst_n`` reaches ``clk`` through its own ``fie_sync`` and clears the
shadow and the error flags.

Each reset must stay asserted for at least 50 ns (five ring periods). The
figure is set by ``rst_n``, for which the ring side must hold its batch-done
edge detector until the cleared toggle has passed its synchronizer:

* about 4 ``clk`` cycles (4 ns) for ``rst_n`` to pass its ``fie_sync`` and
  the domain's reset register and clear the toggle
* up to 3 ring periods (30 ns) for the cleared toggle to pass the
  ``ring_clk`` synchronizer, one of them for a first flop that misses or
  resolves late
* one more ring edge (10 ns) at which the detector loads the new level
  while the synchronized reset still holds.

The sum is 44 ns, rounded up to 50 ns. The argument for ``ring_rst_n`` is
the mirror image. ``ring_rst_n`` passes the ring's synchronizer within 3
ring periods, one of them for a first flop that misses (30 ns), and clears
the update toggle at the next ring edge (10 ns). The toggle passes the
``clk`` synchronizer within 3 cycles (3 ns), and the detector loads it at
one more edge (1 ns), up to 44 ns in all.
Neither sum takes credit for the release delay of the reset's synchronizer
in the other domain.

What a reset of one domain alone does is given in Interface, section Resets.
The reasons are these. ``rst_n`` alone leaves the ring untouched because the
ring is shared by the card's engines, and one update then restores the
engine without shifting the chain again. The shadow returns to disabled, and
the engine does not start until the configuration has been confirmed. The
batch-done toggle is cleared with the rest of ``clk``, and the held edge
detector keeps that clear from counting as a batch after an odd number of
batches. ``ring_rst_n`` alone clears the shadow and error flags, which
brings the ``clk`` side to the ring's reset values and stops ingest. Banks,
batches in flight and waiting scores are kept, because the datapath is not
in reset and the host still expects those scores. A running batch finishes
with the base score it copied at its start.

Scan
~~~~

Scan is full. Every flip-flop, synchronizers included, is a scan flip-flop,
which the synchronous resets allow. Chains are kept per clock, and no chain
crosses between ``clk`` and ``ring_clk`` in shift.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - [4c+3:4c], c = 0 to 3
     - the 4 chains of ``u_cluster{c}``
     - ``clk``
   * - [19:16]
     - top
     - ``clk``
   * - [20]
     - top
     - ``ring_clk``

That gives 4 x 4 + 5 = 21 chains at the engine. In the RTL the top's own
bits are unread and tied to 0, as are a cluster's, and the flow stitches the
chains. At placement each chain takes a strip of its clock's flops from west
to east, running north and back south. The top's ports for chains 16 to 19
all sit at the west end, so the top deals those flops again at its clock
tree stage, by height, into chains that run east through the lower half of
their share and back west through the upper half, and so start and end near
their pins.

Each ``scan_out`` is the last output of its chain gated by ``scan_en``, with
one AND2 beside the pin. With ``scan_en`` low the port is 0, so it is known
from reset on and holds still in ``func``. The chains end on whatever
register their order reaches last, mostly data registers that no reset
clears, and without the gate 20 of the 21 scan outputs stayed unknown after
reset. The gate was chosen over an order that ends every chain on a cleared
register because it does not depend on which registers reset clears and
leaves the stitch free to follow placement. In ``shift`` the gate passes the
chain, and it adds one gate delay to each ``scan_out`` path.

Clock gating
~~~~~~~~~~~~

Clock gates are ``fie_clock_gate`` instances (integrated clock gates) whose
SE is ``scan_en``, which opens them all in ``shift``. They gate idle lanes,
by the valid of the item the stage takes, and stations with no valid item,
whose 512-bit feature registers load only with a valid item. They also gate
the leaf tree by its valid, the ingest data registers and the ring
registers. A valid flag is never behind a gate that it controls. Small
registers use a plain enable.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 1.3:1, long side north-south, at 54% starting
utilization. The first estimate is about 151 x 196 um for about 2,400 um2 of
cells and 13,570 um2 of macros:

* node stores: 8 x 33.25 x 46.8 = 12,449 um2
* index memories: 4 x 8.36 x 33.6 = 1,124 um2
* core: (2,400 + 13,572) / 0.54 = 29,578 um2, and width = sqrt(29,578 / 1.3)
  = 151 um, height 1.3 x 151 = 196 um

The outline is recomputed from the cell area of the first synthesis and is
fixed at RTL freeze. The first synthesis gives 1,498 um2 of cells, so the
core for 54% is (1,498 + 13,572) / 0.54 = 27,908 um2. On the site and row
grid that is a die of 148.6 x 192.2 um (1.29:1) with a core of 146.4 x 190.1
um, 54.1% as sized. The four stacked node stores take 187.2 um of the core's
190.1 um height, so the store columns, not the cells, now set the outline's
lower bound.

The eight node stores stand in two columns of four, on the west and east
edges. The macro's pins are on its west edge (M4). The west column is
mirrored, and both columns face a central channel. It was planned at
151 - 2 x 33.25 = 84.5 um, and is 146.4 - 2 x 33.25 = 79.9 um as built. Four
stores are 187.2 um tall, which leaves 2.9 um of the core's height. The
channel holds the lanes beside their stores, the four index memories in its
middle, the ``bcast`` input registers at the south edge and the leaf tree
next to the ``leaf_sum`` pins. Every pin is on the south edge, in the
central 85 um below the channel. These are 538 ``bcast_`` inputs, 20 leaf
outputs and 11 clock, reset and scan pins, 569 in all, about 150 nm apart,
or one in three M5 tracks (48 nm pitch).

Top
~~~

The top is a strip of 765 x 236 um (3.24:1), laid out west to east in data
flow order. It was planned at 725 um, as 55 + 4 x 151 + 3 x 12 + 30, with a
height of the 36 um band plus the 196 um partitions plus 4 um. The first
global route of the top at 725 um overflowed by about 2,400 gcells at the
west end, where the ingest, the feature buffers' pins and S0 meet the band,
so the west block was widened from 55 to 95 um. The partitions came out
smaller (148.6 x 192.2 um). The four copies stand centred between x = 95 and
735 um, from 99.79 to 730.08 um, with channels of 11.95 um (the placement
grid of 0.144 um rounds 12 um down), and 7.7 um of height is left above
them.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - content
   * - west block
     - 0 to 95
     - 36 to 236
     - ingest registers at the west pins, the four feature buffers in one
       column (mirrored, pins east)
   * - partitions
     - 95 to 735
     - 36 to 232
     - ``u_cluster0`` to ``u_cluster3``, 148.6 um wide with 11.95 um
       channels
   * - east block
     - 735 to 765
     - 36 to 236
     - accumulator, score registers at the east pins
   * - south band
     - 0 to 765
     - 0 to 36
     - S0 at the west end, broadcast trunk, S1 stations, leaf stations,
       ring, scan, reset and clock distribution

The ingest ports are on the west edge, the score ports on the east edge, and
the ring, clock, reset and scan ports on the south edge.

The top routes signals on M1 to M7 and uses M8 and M9 for power only. The
partitions route on M1 to M6, so only M7 is free above them. M7 is vertical,
and every east-west bus therefore runs in the band on M4 and M6 and rises
into the partitions' south edges. No partition carries a feedthrough, and
every bus in the band flows east.

The band holds 36 / 0.048 = 750 M4 tracks and 36 / 0.064 = 562 M6 tracks
(pitches from the technology LEF), 1,312 in all before straps and via
stacks. The busiest cut lies under the eastern clusters, where the full
trunk meets the leaf returns. It carries at most the trunk of 512 feature
bits and 29 command bits (with one load enable per cluster), the four 20-bit
leaf returns and about 30 ring, scan and reset lines, about 650 signals or
half the tracks.

S0 sits at about x = 45 um, and the S1 of each cluster below the middle of
that cluster's pin window. The longest broadcast hop, S0 to the S1 of
``u_cluster3`` at x = 620 um, is about 575 um in one cycle on repeated M6,
about 330 ps. The longest leaf return, from ``u_cluster0``, is about 600 um
to the accumulator in four hops, with the three stations spread along it.
Each cluster's last broadcast hop and first return hop are short rises of
the same shape.

Clock tree
~~~~~~~~~~

The top's tree reaches each partition's ``clk`` pin early by that
partition's own insertion delay, taken from its routed abstract. S1 and the
``bcast`` input registers, and ``leaf_sum`` and the first leaf stations,
then see the same edge. A tree balanced only to the ``clk`` pins would leave
the partition's insertion delay as skew on 4 x 538 + 4 x 20 = 2,232 short
hops, and each would need hold repair at FF.

As built, the partitions hang on a tree of their own, fed from the clock
port ahead of the top's register tree: a root in the middle of the four
pins, a buffer between each pair of neighbours and one beside each pin. The
partition's insertion delay is its registers' mean latency at SS from its
routed build, 233.7 ps in the first routed partition. Whichever tree is early then
gets a chain of buffers at its root until a partition's pin plus its
insertion delay matches the mean of the top's registers at SS. The memories
at the top each get a BUFx12 beside their clock pins, fed from the ungated
net of the register tree whose nearest input pin puts them about 40 ps ahead
of the registers' mean at SS.

The tree builder splits the strip into halves and quarters that ignore the
partitions, and it legalizes a branch point that falls inside a partition
into the band. The ingest's entry registers, at the top of the west block,
hung on such a branch 390 um long, and their wire-heavy leaves came late at
FF and early at SS; no delay at one place corrects both corners. Every
clock connection longer than 100 um now gets a BUFx8 repeater every 80 um,
east-west first, so that such a branch is made of cells like the rest of
the tree. The west block's leaves, on the longest branches, then came late
at both corners (up to 86 ps at SS and 65 ps at FF in the third layout),
over the port budgets' 50 ps at the entry registers, and hold repair on the
ingest's inputs cost setup at SS. So the rest of the tree is brought to
them: the target at each corner is the latest leaf's mean arrival, and from
the roots down each tree buffer or clock gate whose whole subtree is over
20 ps ahead of it at SS (14 ps at FF) gets BUFx4 delay buffers at its
input, one chain for a whole branch where it can, in up to four rounds. In
the fourth layout this put every leaf with four registers or more within
27 ps of the registers' mean at both corners, for about 80 ps more
insertion delay, and port skew passed at sign-off (see the run records).
The entry registers' leaves still come about 19 ps after the mean at FF,
so hold on the ``in_`` inputs (input delay 0) takes about 40 ps of hold
buffers there, which cost about three times that at SS.

Budgets
-------

The port budgets count from the mean clock arrival at the port registers.
The chip's clock is balanced to the engine's registers, not to its ``clk``
pin, and the sign-off timing measures the budgets the same way. The engine's
clock insertion delay is therefore not taken out of a port budget. In
return, the registers on port paths are held within sign-off's bound of
50 ps of that mean, and Integration, section What the chip balances, gives
the spread that the built top holds. The SRAM figures
rest on a typical-only timing view (218 ps clock to output, 50 ps setup and
hold) with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
     - derivation
   * - ``in_*`` pin to register, ``in_ready`` register to pin
     - 350 ps, 320 ps after uncertainty
     - 1,000 - 650 ps external delay, less 30 ps
   * - ``score_*`` register to pin and pin to register
     - 550 ps, 520 ps after uncertainty
     - 1,000 - 450 ps external delay, less 30 ps
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - 5 ns
     - half the ring period
   * - feature SRAM to S0
     - 970 ps
     - 240 ps SRAM (218 ps plus 10%), bank and load mux, short wire
   * - S0 to S1 of ``u_cluster3``
     - 970 ps
     - about 575 um of repeated M6, about 330 ps
   * - S1 to a cluster's ``bcast`` register
     - 350 ps in the top, 620 ps in the partition
     - see the partition budgets below
   * - ``leaf_sum`` to accumulator input
     - 970 ps per hop
     - about 600 um from ``u_cluster0`` over three stations, about 150 um
       per hop

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - external delay
     - left to the partition after uncertainty
   * - ``bcast_*``
     - ``func``
     - input 350 ps (min 10 ps)
     - 620 ps to the input register
   * - ``rst_n``
     - ``func``
     - input 350 ps (min 0)
     - 620 ps to the input register
   * - ``leaf_valid``, ``leaf_sum``
     - ``func``
     - output 350 ps (min 0)
     - 620 ps from the output register
   * - ``scan_in``
     - ``shift``
     - input 5 ns
     - 4.97 ns
   * - ``scan_out``
     - ``shift``
     - output 5 ns
     - 4.97 ns

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The 350 ps
outside the partition covers the S1 clock to output, about 50 ps, and the
rise from the band into the pins, under 100 um of wire on vertical layers
with a buffer where the fan-out needs one. The same 350 ps covers the drop
from the ``leaf_*`` pins to the first leaf station and its setup. The
partition keeps 1,000 - 350 - 30 = 620 ps for its own short path between pin
and register, since every ``bcast_`` input goes straight into a register and
every ``leaf_`` output comes straight from one. Flat timing across both
levels with extracted parasitics must close on top of these budgets.

For hold, the ``bcast_*`` inputs hand 10 ps of their window to the engine
(release 1.1). With a minimum of 0 the partition alone covered the whole
hold window of its feature registers, which its gated feature clock
reaches about 30 ps after the registers' mean, with four or five hold
buffers on most of the 512 feature inputs (2,134 of its 3,176 hold buffers
in release 1.0), and once extracted it held them 31 to 60 ps above the
minimum at FF while flat timing read 25 to 50 ps across the boundary. The
partition's timing views carry its hold requirement at each pin into the
engine, whose hold repair adds delay in the band wherever a station's path
falls short, and flat timing checks the sum. ``rst_n``, the ``leaf_*``
outputs and every port in ``shift`` keep a minimum of 0.

Power and IR drop
-----------------

For IR analysis each 64x256 macro draws 1.5 mW and each two-port macro 0.6
mW. A cluster's macros draw 8 x 1.5 + 4 x 0.6 = 14.4 mW and the top's 4 x
1.5 + 0.6 = 6.6 mW. Cell power comes from the sustained workload of the
testbench.

Release 1.1 bounds the power at TT on that workload: the partition at most
70.0 mW and the engine at most 333.0 mW (release 1.0: 72.57 and 343.95 mW,
cluster-closure-3 and top-closure-4). The partition of release 1.1 draws
66.864 mW, 7.82 mW of it in standard cells (cluster-power-2 and
cluster-reset-3), and the engine 320.50 mW (top-reset-3). The memories' clocks
and accesses are as in release 1.0 (runs/power-recovery.rst).

The static drop is held within 3% of the supply on each rail, shared as 1.0%
in the partition and 2.0% in the top, because the two levels' drops add. The
partition's grid runs M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The M5 straps cross the macros' M4 supply stripes. The rails
and their vias up to M5 stop 0.9 um from a macro, inside the placement halo
(2.16 um east-west, 1.08 um north-south), so that every rail that feeds a
cell has vias along its whole length. The top
places M7 straps over the partitions onto those pins, under an M8 and M9
mesh. Every layer from M4 up has about 0.4 ohm a square in the sign-off
analysis, so the upper straps help only by their width and number: M8 and
M9 straps are 2.0 um wide, the widest that the technology allows, on a
6 um pitch; M7 straps may be at most 0.544 um wide (the technology LEF's
width table; the deck's M7.W.2 stops at 640 nm), so they stand on a 5.4 um
pitch, twice the first grid's count. The top's rows stop 2.43 um
above and below every macro, since its M5 and M6 straps stop 2 um from a
macro and a closer row would have rails without a via to them.

The top's analysis feeds each supply net from the package's micro-bumps,
assumed on a 40 um grid centred on the die with VDD and VSS on alternate
sites: each bump feeds the M9 straps of its net under its 16 um pad, at
points 2 um apart. The partition's analysis feeds it at its M6 pins.

The first grid (0.544 um M7 on 10.8 um, 1.6 um M8 and M9 on 21.6 um, bumps
assumed on a 150 um grid) read 45.6% on VDD and 52.7% on VSS at the first
sign-off of the top. With 2.0 um M7 straps on 10.8 um and bumps on a 40 um
grid the second sign-off read 1.74% and 1.70%, worst at the partitions'
supply pins, but those M7 straps break M7.W.2. The present grid was
estimated at 1.43% on VDD and 1.51% on VSS on the second layout, and read
1.44% on VDD and 1.69% on VSS in the top's sign-off on run top-eco-6,
which passed (estimates: the memories' power views are typical only).

Threshold voltages
------------------

Synthesis maps to LVT, which may be used without limit. SLVT cells are
allowed for timing repair up to 32% of the cells of each level.

Verification
------------

The reference model ``model/fie_model.py`` follows Interface at the level of
transactions. It builds the node store image from trees, walks each tree by
the walk rule in its fixed order, and gives each sample's leaf sum and its
score modulo 2^32. It closes banks as ingest does (64 samples, ``in_last``,
a model word) and keeps the error flags and ``batch_count``. The generator
``tests/gen_cases.py`` uses it to write the cases in tests/cases/, and each
file names its generator in its first line. They are two model images (the
second changes one tree in every store, for a reload), 512 samples, and the
expected leaf sums of every sample under each model. Nodes and leaves that
no walk reaches hold random values, so a wrong turn gives a wrong sum. The
generator also checks that many walk steps turn on the leaf flag or on a
missing bin against the compare, and that more than half the sums change
when the rules are taken in another order (R6).

The self-checking testbench ``tb/fie_engine_tb.sv`` is written from
Interface and this plan and compares every score and tag with the model. Its
runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - purpose
     - findings
   * - ``test=workload``
     - six back-to-back full batches with ``in_valid`` and ``score_ready``
       high, measuring 3,584 cycles between batches and giving the activity
       for power
     - R6 (every run uses the conflicting cases)
   * - ``test=reload``
     - batches of 1 sample, full and closed by ``in_last``, a model word
       closing a partial batch, reload while batches are in flight, base
       score changes, exact ``batch_count``
     -
   * - ``test=stalls +seed=1``, ``+seed=2``
     - random ``in_valid`` gaps, ``score_ready`` back-pressure and long
       holds, random batch sizes, a reload and updates at random times. The
       second seed raises ``score_ready`` only after it sees ``score_valid``.
     -
   * - ``test=rst_alone``
     - ``rst_n`` alone for 50 ns in mid-traffic, once in a leaf pass and once
       while scores stream, after odd and even counts of updates and of
       completed batches, reading ``batch_count``, and a beat in the first
       cycle after
     - R5, S3
   * - ``test=ring_rst_alone``
     - ``ring_rst_n`` alone for 50 ns during a leaf pass, the running batch
       keeping its base score, and shifts at the first edges after release
     - R5, S2
   * - ``test=both_rst +seed=4``
     - both resets together at random points in traffic, then a new
       configuration
     - R5
   * - ``test=xfer_rst``
     - ``rst_n``, ``ring_rst_n`` and both, asserted 0 to 11 cycles after an
       update edge, and resets just after a batch ends
     - R5
   * - ``test=r2``
     - a stream that ends after one batch, and issue stopped at a leaf-pass
       boundary by holding ``score_ready`` low
     - R2
   * - ``test=r3``
     - sample beats and ``score_ready`` high in every cycle over windows
       around a batch's end, checking samples 48 to 63
     - R3
   * - ``test=r4``
     - ring updates landing from 6 cycles before to 9 cycles after a batch
       end and the next start, each batch using one base score
     - R4
   * - ``test=errors``
     - ``in_last`` on a first beat and ``in_kind`` = 1 on a second beat,
       sticky flags read through the ring
     -

The broadcast and leaf-return latencies are measured by the project's own
flat-netlist simulation (the top's final netlist with the four partitions'
final netlists), which must give the same cycle counts in all four
placements (``checks/gatesim/run.sh latency``). A synthesis and bench run at ``LANES`` = 4,
with the package changed in a copy, is recorded in runs/ (R7).

The project's own scripts cover what the sign-off command does not. They
are a scan shift simulation through all 21 chains, a short four-state
simulation in which no control output is unknown after reset, flat timing
of both levels with extracted parasitics (R1 for the trunk, R9 at FF), the
SLVT share of each level, and a check of the placed design against this
floorplan (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers). Port timing and the skew of the port registers are checked
by the sign-off run (R8, S1). The top's global route and the per-cut signal
count of the bus plan cover R1, and the hold buffer count at FF is recorded
in runs/ (R9).

The scripts are ``checks/gatesim/run.sh`` (latency, scan, fourstate) and
``checks/timing/`` (flat timing, SLVT share, outline and channels), and
``make signoff`` runs them after the sign-off of both levels.

RTL freeze
----------

The RTL is frozen at commit ecb9098, with the layout outlines as built:

.. list-table::
   :header-rows: 1

   * - level
     - target
     - as built
   * - ``fie_cluster``
     - 1.3:1 at 54% starting utilization
     - die 148.6 x 192.2 um (1.29:1), core 146.4 x 190.1 um, 54.1% as
       sized, 56.1% placed and routed (cells, taps and macros)
   * - ``fie_engine``
     - strip of about 3:1, channels of at most 12 um
     - 765 x 236 um (3.24:1), partitions from x = 99.79 to 730.08 um,
       channels of 11.95 um

From here on an RTL change needs a reason from a report, a review or a
failing test, and names it in its commit. Changes since the freeze:

* The ingest's entry registers load through plain enables instead of two
  clock gates. The top's clock-tree report showed their gated subtree 125
  ps after the registers' mean at FF and 46 ps before it at SS, so that
  ``in_data`` could not meet hold at FF and setup at SS together (run
  top-route-2 in runs/). The top's layout of this session predates the
  change. The changes after the trial
netlist had such reasons: the ingest's copy of the accumulator's busy
register and the registered tag write both came from paths across the strip
in the top's placement and trial clock tree.
* Release 1.1: the partition's node stores take their write data through
  gates that hold it at 0 outside a load cycle (``store_wdata`` in
  ``fie_cluster``). The partition's sign-off power report of release 1.0
  put 4.7 mW of its 13.5 mW of standard cells on the buffer trees that
  carried the feature word's toggles to the stores' write data pins,
  although a store writes only in a load cycle (runs/power-recovery.rst).
  A store writes only when the gate is open, so what it holds is unchanged;
  sign-off's ``equiv``, ``rtl``, ``bench`` and ``gatesim`` checks pass on
  the changed RTL (run cluster-power-2).
* Release 1.1: in ``clk`` the rest of the domain resets one edge after
  the port handshakes (``domain_reset_n`` in ``fie_engine``), because the
  port registers and the logic behind them cleared at the same edge, so a
  transfer at the third edge with ``rst_n`` low went into logic already in
  reset (section Resets). Assertions in ``fie_engine`` check the order,
  and the bench fails them on the RTL before the change (run record Reset
  order, derated views and the shift-mode constraint check).

