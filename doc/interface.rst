Interface
=========

Bogan-FIE scores batches of tabular samples against a gradient-boosted
forest held in its node stores. This manual gives what is seen at the ports
of ``fie_engine`` and ``fie_cluster``, the configuration ring's registers,
and the outcome wherever two requests meet on one resource. Timing is in
cycles of ``clk`` unless a ring cycle is named. Every port is sampled or
driven on the rising edge of its clock.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingest beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - ingest beat accepted at this edge if ``in_valid`` is also high
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - half a sample, or one node-store word
   * - ``in_kind``
     - in
     - 1
     - ``clk``
     - 0 sample beat, 1 model word
   * - ``in_tag``
     - in
     - 16
     - ``clk``
     - sample tag (first beat), or model destination
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - closes the batch after this sample (second beat)
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - score available
   * - ``score_ready``
     - in
     - 1
     - ``clk``
     - host takes the score at this edge if ``score_valid`` is high
   * - ``score_value``
     - out
     - 32
     - ``clk``
     - score, two's complement
   * - ``score_tag``
     - out
     - 16
     - ``clk``
     - tag of the sample that the score belongs to
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring domain, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into the ring
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial data out of the ring, straight from a register
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the chain one place
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - copy the chain into the configuration and capture status
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 21
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - per chain
     - scan chain outputs

``in_ready`` and ``score_valid`` come straight from registers. ``in_valid``
feeds only a register, and ``score_ready`` passes one mux level into the
output registers.

Data formats
------------

A sample is 64 features of 8 bits. Feature f sits at bits [8f+7:8f] of the
512-bit sample vector. The first beat of a sample carries features 0 to 31
(vector bits [255:0]) and the second beat features 32 to 63 (vector bits
[511:256]). Bin 255 means that the value is missing.

A node is 16 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - feature number
   * - [13:6]
     - threshold bin
   * - [14]
     - missing direction, 1 = right
   * - [15]
     - leaf flag

A tree is walked from index 0 at depth 0. At depth d with index i, the node
is read and the walk moves to index 2i + r at depth d + 1. The branch r is
chosen by these rules, in this order:

1. r = 0 when the leaf flag is set;
2. r = the missing direction when the sample's bin is 255;
3. r = 1 when the bin is greater than the threshold, else 0.

After depth 5 the index (0 to 63) selects a leaf, a 16-bit two's complement
value. A leaf above depth 6 is written as leaf-flagged nodes down its left
spine, with its value at the leftmost leaf position below it.

Node store image
----------------

The engine holds 256 trees in 32 node stores of 64 words of 256 bits (four
clusters of eight stores). A word holds 16 nodes, node k at bits
[16k+15:16k]. Tree number n = 64c + 8s + t is held in cluster c, store s,
slot t (0 to 7). The store is organized by depth.

.. list-table::
   :header-rows: 1

   * - words
     - content
     - word for slot t, index i
     - node k in the word
   * - 0 to 7
     - depths 0 to 3
     - t
     - 2^d - 1 + i
   * - 8 to 15
     - depth 4
     - 8 + t
     - i
   * - 16 to 31
     - depth 5
     - 16 + 2t + i[4]
     - i[3:0]
   * - 32 to 63
     - leaves
     - 32 + 4t + i[5:4]
     - i[3:0]

Word 0 to 7 node 15 is unused. The node stores are not cleared by either
reset, so a model survives a reset.

Ingest stream
-------------

A beat transfers at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. The engine keeps a beat position, which starts
at 0 after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - position
     - ``in_kind``
     - meaning
   * - 0
     - 0
     - first beat of a sample, features 0 to 31. ``in_tag`` is the sample's
       tag. Position becomes 1.
   * - 1
     - any
     - second beat of the sample, features 32 to 63. ``in_last`` = 1 closes
       the batch. Position becomes 0.
   * - 0
     - 1
     - model word. ``in_data`` is one node-store word, written to cluster
       ``in_tag[10:9]``, store ``in_tag[8:6]``, word ``in_tag[5:0]``.
       ``in_tag[15:11]`` is ignored.

``in_last`` on a first beat is ignored and sets error flag 0. ``in_kind``
= 1 on a second beat is ignored, the beat is taken as sample data, and
error flag 1 is set.

The engine has two sample banks of 64 samples. A bank fills in order of
acceptance and is closed when it holds 64 samples, when a sample with
``in_last`` completes, or when a model word arrives while the bank holds at
least one sample. A bank is closed when its closing beat reaches the head
of the ingest queue. A first beat waits there while its tag write waits for the
accumulator, so a bank that fills during the accumulation window closes
after it. A closed bank is evaluated as one batch. It returns to
the ingest side when the last score of its batch has left the score port.
Banks are filled alternately, starting with bank 0 after ``rst_n``.

A model word waits until every earlier batch has been scored (its last
score has left the score port), and is then written to its node store.
Beats after a model word are held in the ingest queue, and are processed
only after that word has been sent to its store, so a batch always sees
every model word that came before its first sample. ``in_last`` on a model
word is ignored and sets no flag.

``in_ready`` is low:

* while ``rst_n`` is asserted and until the ``clk`` domain leaves reset;
* while the configuration's enable, as copied into the ``clk`` domain, is 0;
* while the ingest queue, which holds two beats, is full because the beat
  at its head cannot proceed: a sample whose bank is still being evaluated
  or scored, a first beat whose tag write waits for the accumulator, or a
  model word that waits for earlier batches.

The host may hold ``in_valid`` high for any time; the engine never requires
a beat within a time limit.

Score stream
------------

Each accepted sample produces exactly one score, in the order in which the
samples were accepted, across batches. A score transfers at a rising edge
where ``score_valid`` and ``score_ready`` are both high. While
``score_valid`` is high and ``score_ready`` is low, ``score_valid``,
``score_value`` and ``score_tag`` hold. With ``score_ready`` high, a
batch's scores leave on consecutive cycles.

``score_value`` is the 32-bit two's complement sum, modulo 2^32, of the
batch's base score and the 256 leaves that the sample reaches, each leaf
sign-extended. ``score_tag`` is the ``in_tag`` of the sample's first beat.

A batch is evaluated for all 64 sample positions whatever its fill, and
only the filled positions give scores, so a partial batch takes as long as
a full one.

Throughput
----------

With ``in_valid`` always high and ``score_ready`` always high, full
batches complete every 3,584 cycles in steady state: the last scores of two
consecutive batches leave 3,584 cycles apart. The first score of a batch
leaves 3,610 cycles (7,194 at 4 lanes) from the edge that takes the beat
closing the bank to the edge at which the first score transfers, on an
idle, enabled engine with ``score_ready`` high, since evaluation adds only
the pipeline fill to the batch's length.

If a batch's scores have not all been read from the accumulator when the
next batch reaches its leaf pass, issue stops at that pass boundary until
they have. Holding ``score_ready`` low therefore slows the engine without
losing data.

Configuration ring
------------------

The ring is a 64-bit chain in the ``ring_clk`` domain, daisy-chained from
``ring_in`` to ``ring_out`` across the card's engines. ``ring_out`` is
chain bit 0.

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - action at the ``ring_clk`` edge
   * - 1
     - any
     - chain <= {``ring_in``, chain[63:1]}
   * - 0
     - 1
     - configuration <= chain[32:0], and status captured into the chain
   * - 0
     - 0
     - nothing

A word is shifted in bit 0 first, so after 64 shifts the bit shifted in
first stands in chain bit 0. The chain's old contents leave on
``ring_out`` bit 0 first.

.. list-table::
   :header-rows: 1

   * - chain bits
     - field
     - kind
     - after an update
     - reset value
   * - [31:0]
     - ``base_score``
     - configuration
     - unchanged
     - 0
   * - [32]
     - ``enable``
     - configuration
     - unchanged
     - 0
   * - [39:33]
     - reserved
     -
     - 0
     - 0
   * - [55:40]
     - ``batch_count``
     - status
     - completed batches, modulo 2^16
     - 0
   * - [57:56]
     - ``error``
     - status
     - sticky error flags 0 and 1
     - 0
   * - [63:58]
     - reserved
     -
     - 0
     - 0

``batch_count`` counts batches whose last score has left the score port,
while neither reset is asserted. A batch whose last score leaves less than
60 ns before ``rst_n`` is asserted, or before ``ring_rst_n`` is released,
may or may not be counted. The error flags are set in the ``clk`` domain,
hold until either reset, and are captured as they stand at the update. An
update captures every batch whose last score left, and every error flag
whose beat was taken, at least 100 ns before its ``ring_clk`` edge.

An update is passed to the ``clk`` domain by a toggle and a two-flop
synchronizer. The ``clk`` domain copies the configuration into its shadow
at most 8 ``clk`` cycles after the ``ring_clk`` edge that took the update.
Updates are at least one ring period (10 ``clk`` cycles) apart, so the copy
always reads stable data. Of several updates, the last wins.

The shadow's ``enable`` gates ingest at once. A batch takes the shadow's
``base_score`` when its evaluation starts, and keeps it to its last score.
An update therefore changes the base score of later batches only, and a
batch never mixes two base scores. A batch starts only while the shadow's
``enable`` is 1.

Resets
------

Both resets are asynchronous inputs. Each passes a two-flop synchronizer in
its own domain and then acts synchronously. Each must stay asserted for at
least 50 ns (five ``ring_clk`` periods). This is long enough for the
``clk`` side of the ring crossing to see a ring reset, and for the ring
side to hold its batch-count edge detector while the cleared batch-done
toggle passes its synchronizer. After both resets the engine is disabled
until the first ring update with ``enable`` = 1.

.. list-table::
   :header-rows: 1

   * - reset
     - ``clk`` domain
     - ring domain
   * - ``rst_n`` alone
     - everything cleared: banks empty, batches and scores in flight
       discarded, beat position 0, error flags 0, shadow at its reset
       value (disabled)
     - chain, configuration and ``batch_count`` keep their values. The
       batch-done edge detector follows the synchronized toggle, so no
       batch is counted.
   * - ``ring_rst_n`` alone
     - shadow at its reset value (disabled) and error flags 0. Banks,
       batches in flight and scores continue. A running batch finishes with
       its own base score. Ingest stops, since ``enable`` is 0. No beat
       is taken after the fourth rising ``clk`` edge at which
       ``ring_rst_n`` is sampled low.
     - chain, configuration, ``batch_count`` and ``ring_out`` at 0.
       Batches that end while the ring is in reset are not counted.
   * - both
     - as for ``rst_n``
     - as for ``ring_rst_n``

After ``rst_n`` alone, an update without new shifts re-enables the engine
with the configuration that the chain still holds. An update at a
``ring_clk`` edge before ``rst_n`` is released, or less than 3 ns after,
may be lost.

First cycles after a reset:

* ``clk``: ``in_ready`` and ``score_valid`` are low as sampled at the
  fourth rising edge at which ``rst_n`` is sampled low and at every later
  edge, until the domain leaves reset and an update has enabled it. A
  transfer at the first three of those edges is lost with the rest of the
  domain's state. A beat offered in the first cycle after reset waits, and
  is taken once ``in_ready`` rises.
* ``ring_clk``: the domain leaves reset at the third rising ``ring_clk``
  edge after ``ring_rst_n`` rises, for a release at least 1 ns before an
  edge. A shift or update at the first two edges is ignored, and one at the
  third is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ingest and evaluation on one bank
     - cannot meet: ingest fills only a bank that it owns, and evaluation
       reads only a closed bank
   * - tag write and accumulation
     - the accumulation wins both accumulator ports from its first slot-0
       sum to its last slot-7 write. A first beat whose tag is waiting
       holds the ingest queue, and ``in_ready`` falls when the queue fills.
   * - score read and accumulation
     - the accumulation wins. Score reads of a batch start after its last
       slot-7 write.
   * - model word and batches in flight
     - the model word waits until every earlier batch has been scored.
       Beats after it wait for it.
   * - ring update and batch start
     - a batch takes the shadow as it stands in its first cycle. An update
       that reaches the shadow in that cycle or later applies to the next
       batch.
   * - two ring updates
     - the last wins
   * - ``ring_shift`` and ``ring_update`` together
     - the shift is taken and the update ignored
   * - ``score_ready`` low at a leaf-pass boundary
     - issue stops at the boundary until every score of the earlier batch
       has been read from the accumulator

Cluster ports
-------------

``fie_cluster`` is placed four times as ``u_cluster0`` to ``u_cluster3``.
All its ports are on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronized reset, registered in the top, active low
   * - ``bcast_cmd_valid``
     - in
     - 1
     - command valid
   * - ``bcast_op``
     - in
     - 2
     - 0 compare, 1 leaf, 2 load
   * - ``bcast_depth``
     - in
     - 3
     - pass depth, 0 to 5 compare, 6 leaf
   * - ``bcast_slot``
     - in
     - ``SLOT_BITS``
     - tree slot, 0 to ``SLOTS`` - 1 (3 bits at 8 lanes)
   * - ``bcast_sample``
     - in
     - 6
     - sample number
   * - ``bcast_load_en``
     - in
     - 1
     - this cluster's load enable
   * - ``bcast_load_lane``
     - in
     - 3
     - node store written by a load
   * - ``bcast_load_word``
     - in
     - 6
     - word written by a load
   * - ``bcast_feat_valid``
     - in
     - 1
     - feature vector valid
   * - ``bcast_feat``
     - in
     - 512
     - sample vector, or a node-store word on bits [255:0] for a load
   * - ``leaf_valid``
     - out
     - 1
     - ``leaf_sum`` holds a slot's sum
   * - ``leaf_sum``
     - out
     - 19
     - sum of the lanes' leaves for one sample and slot, two's complement
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Every ``bcast_`` input goes straight into the cluster's input register, and
``leaf_valid`` and ``leaf_sum`` come straight from registers.

Cluster timing
~~~~~~~~~~~~~~

Let a command be in the cluster's input register in cycle 0 (captured at
the edge that starts it). Its feature vector is in the feature input
register in cycle 4, the command lead. For a compare, the next index is
written back in cycle 5. For a leaf command, the sum of the slot's leaves is
in ``leaf_sum``, with ``leaf_valid`` high, in cycle 7. A load is the
exception to the lead: its word arrives in the feature input register in
cycle 0, together with its command, and is written to the store in that
cycle when ``bcast_load_en`` is high. Loads are sent only while no batch is
in flight. Items are accepted one per cycle with no stall.

A compare or leaf command reads the index word of (sample, slot) written by
the previous pass. The first pass (depth 0) uses index 0 in every lane and
reads nothing. An index word is read again only after a whole pass (512
items at 8 lanes), so the in-place update needs no bypass.
