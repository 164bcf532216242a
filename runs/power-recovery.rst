Power recovery (release 1.1)
============================

Release 1.1 recovers power in the standard cells without changing the
function, the outlines, the pins or any other target of release 1.0. Its
goals at TT, on the locked bench's workload: ``fie_cluster`` at most
70.0 mW, ``fie_engine`` at most 333.0 mW. The memories' clocks and
accesses stay as released, so their Liberty power moves only where their
input pins switch less.

Every figure below names its run. Sign-off power figures come from
``signoff run ... --only power`` or a whole sign-off run; they rest on the
memories' typical-only views and are estimates. The class split is the
project's own (``checks/power/classes.py``; ``make power-classes``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - built from
     - what changed against release 1.0
   * - cluster-rebuild-3
     - 431f6bf (release 1.0), fresh clone, empty build, 6 threads
     - nothing: the partition of release 1.0 once more, for its databases
   * - cluster-power-1
     - b594870 with the partition changes of attempt 1 (not committed)
     - logic and flops mapped to RVT; ``repair_timing -recover_power 100``
       after setup repair at placement; ``bcast_*`` hold minimum 10 ps
   * - cluster-power-2
     - db4bc96 (b94eb0a differs only in comments)
     - stores' write data held at 0 outside a load cycle (RTL); logic and
       flops mapped to RVT; ``bcast_*`` hold minimum 10 ps; clock tree of
       BUFx4 and BUFx6f
   * - tree-stage trials c1, c3, p1, r1
     - scratch runs of the clock tree stage on cluster-rebuild-3's placement
       (c1, c3, p1) or cluster-power-1's synthesis (r1)
     - c1: tree of BUFx4 and BUFx8; c3: tree of BUFx4 and BUFx6f; p1: c3
       on a placement at density 0.75; r1: RVT and the 10 ps minimum,
       without power recovery, tree as c1

Where the power was (release 1.0)
---------------------------------

Sign-off power of cluster-rebuild-3 (72.57 mW, equal to cluster-closure-3
and to the release's figure), split by ``checks/power/classes.py``:

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - mW
   * - memories (the kit's Liberty power)
     - 12
     - 44.650
   * - ``power.macro_mw``
     - 12
     - 14.400
   * - sequential
     - 1,199
     - 1.967
   * - clock (tree buffers and clock gates)
     - 296
     - 2.038
   * - port buffers
     - 568
     - 0.321
   * - repair buffers
     - 2,426
     - 4.847
   * - hold buffers
     - 3,176
     - 1.006
   * - repeaters of long wires
     - 87
     - 0.301
   * - logic
     - (every other cell)
     - 3.026
   * - leakage of all standard cells
     -
     - 0.016

Causes, class by class
----------------------

The workload's activity (sign-off's simulation of the locked bench on the
final netlist of cluster-rebuild-3) drives all of it: the feature word
``bcast_feat`` switches 0.44 times a cycle on each bit, the feature clock
gate is open 92% of the cycles and the lanes' clock gates about 84%, while
``bcast_load_en`` is high 2.5% of the time.

Repair buffers and repeaters (5.15 mW: 4.85 mW in 2,426 repair buffers,
0.30 mW in 87 repeaters of long wires). Of these 2,513, 1,831 stand on
trees rooted at the
inverters behind the feature registers' QN outputs (3.93 mW) and 370 on
trees rooted at the feature registers themselves (0.80 mW). The lower half
of the feature word, ``feat_q[255:0]``, is the write data of all eight node
stores: each of those bits drove eight lanes' byte multiplexers and eight
memory pins spread over both memory columns, 368 to 532 um of net per bit
(bits 10, 100 and 220), against 21 to 38 um for bits of the upper half,
which reach the lanes only (bits 300 and 450). The stores write only in a
load cycle, yet their write-data nets carried every toggle of the feature
word. Most of that class is the switching of those wires (4.3 mW of the
5.15 mW switching, 0.83 mW internal to the buffers). The rest: the lanes'
node registers driving the byte multiplexers' selects (0.36 mW).

Hold buffers (1.01 mW). 2,222 of the 3,176 run from a port to a register's
D pin, 2,134 of them from ``bcast_feat`` to the feature registers, four or
five on most inputs; 458 stand on scan shift paths (Q to SI). With a
minimum input delay of 0 counted from the registers' mean clock arrival,
the partition alone covered the whole hold window of the feature registers,
whose gated clock arrives about 30 ps after that mean (36 ps at FF on the
tree stage of cluster-rebuild-3), plus the routing stage's 25 ps margin.
Once extracted, the partition alone held those inputs 31 to 60 ps above a
minimum of 0 at FF (flow extraction of cluster-rebuild-3), and flat timing
of release 1.0 read 25 to 50 ps across the boundary (Bus plan, section
Partition windows): far more than the path needed.

Clock (2.04 mW). The tree was built of BUFx8 and BUFx12 with a BUFx12 root
on every clock net, so each of the 32 gated nets of the lanes, a few dozen
sinks each, had BUFx12 roots: 173 BUFx12 drew 1.37 mW and 81 BUFx8 0.59 mW.

Sequential (1.97 mW). 1,197 SDFHx1, mostly internal power of clock pins
that the gates leave running (see the duty above). Nothing here can be cut
without changing when the function clocks its registers; left as is.

Logic (3.03 mW) and leakage (0.016 mW). Byte multiplexers (AO21, OA21),
the feature inverters (0.96 mW of inverters in all) and the rest. Leakage
of the standard cells is small at TT: the 1.56 mW of leakage in the report
belongs to the memories. A slower flavour therefore buys internal power,
not leakage.

Setup slack. +234 ps at SS in release 1.0, which the regular flavour and
downsizing can spend.

Attempts
--------

Tree-stage estimates first: the clock tree stage's database, placement
parasitics, TT, with the register and port activity of cluster-rebuild-3's
workload annotated and the rest propagated (``ana`` scripts in scratch
runs, not committed); its repair column includes the repeaters of long
wires. On cluster-rebuild-3's own final database this estimate gives
13.58 mW of standard cells against sign-off's 13.52 mW.

.. list-table::
   :header-rows: 1

   * - tree stage
     - logic
     - repair
     - clock
     - hold (buffers)
     - port
     - sequential
     - standard cells
   * - cluster-rebuild-3 (release 1.0)
     - 3.557
     - 4.712
     - 2.065
     - 0.528 (1,689)
     - 0.309
     - 1.963
     - 13.134
   * - c1: tree of BUFx4, BUFx8
     - 3.558
     - 4.712
     - 1.788
     - 0.451 (1,475)
     - 0.308
     - 1.964
     - 12.779
   * - c3: tree of BUFx4, BUFx6f
     - 3.558
     - 4.711
     - 1.687
     - 0.417 (1,379)
     - 0.309
     - 1.964
     - 12.647
   * - p1: c3 at density 0.75
     - 3.577
     - 4.303
     - 1.675
     - 0.403 (1,310)
     - 0.336
     - 2.060
     - 12.354
   * - r1: RVT, 10 ps minimum, tree c1
     - 3.024
     - 4.528
     - 1.786
     - 0.165 (566)
     - 0.355
     - 1.982
     - 11.838
   * - cluster-power-1
     - 2.618
     - 5.142
     - 2.027
     - 0.264 (888)
     - 0.246
     - 1.948
     - 12.245
   * - cluster-power-2
     - 2.325
     - 1.267
     - 1.651
     - 0.240 (824)
     - 0.339
     - 1.979
     - 7.802

What they showed:

* The smaller tree buffers (c1, c3) take 0.28 and 0.38 mW off the clock,
  with the registers' mean arrival unchanged (242 ps at SS for c3) and
  clock-pin slew within 42 ps at SS; the tree's spread widens from 42 to
  63 ps at SS, and its hold buffers drop.
* RVT with the 10 ps minimum (r1 against c1) takes 0.53 mW off the logic
  and 0.29 mW off the hold buffers (566 at the tree stage, from 1,475).
* Power recovery by ``repair_timing -recover_power`` (cluster-power-1)
  downsized 3,025 cells and took the slack at placement from about 270 to
  84 ps, after which the tree stage's electrical repair added 648 buffers:
  its repair class stands 0.61 mW above r1's, more than the 0.41 mW its
  logic gained. Dropped.
* A denser placement (p1) took 0.29 mW off, mostly repair buffers; not
  taken, as the other levers reach the goal without the routing risk.
* Holding the stores' write data still outside load cycles
  (cluster-power-2) cuts the repair class from 4.7 to 1.3 mW: the feature
  bits' nets shrink to 26 to 28 um (bits 10, 100 and 220), and the long
  nets to the stores switch only when a store writes.

Results
-------

``fie_cluster``, cluster-power-2 (db4bc96, 8 threads, synthesis to GDS
06:12 to 07:17; routed layout in runs/fie_cluster_power2.png): SIGNOFF
PASS with ``--record``, 28 checks
(runs/signoff-fie_cluster-power2.txt), goals met: power 66.864 mW against
the goal of 70.0 mW, die 28,568 um2. Setup +52.1 ps at SS, hold +19.8 ps at
FF, IR drop 0.807%, port skew 19.5 ps, clock slew 39.5 ps, 18,030 cells
placed, 12,847 synthesized. ``equiv``, ``rtl``, ``bench``, ``gatesim`` and
``mutants`` pass on the changed RTL; the mutants check set six aside by its
own rule (RAM idle pins, unused reads, word order or scan mode). A
``--release`` run of the same build (08:56 to 09:45, beside the top's
trial, before any ``make handoff``, so not release 1.1's release run):
SIGNOFF PASS, 29 checks, record compared 15 of 15
(runs/signoff-release-trial-fie_cluster-power2.txt).

.. list-table::
   :header-rows: 1

   * - class (mW, TT)
     - release 1.0 (cluster-rebuild-3)
     - cluster-power-1 (routing stage, estimate)
     - release 1.1 (cluster-power-2)
   * - memories
     - 44.650
     - (unchanged)
     - 44.647
   * - ``power.macro_mw``
     - 14.400
     - 14.400
     - 14.400
   * - sequential
     - 1.967
     - 1.938
     - 1.998
   * - clock
     - 2.038
     - 2.036
     - 1.636
   * - port buffers
     - 0.321
     - 0.254
     - 0.336
   * - repair buffers
     - 4.847 (2,426)
     - 5.194 (3,162, repeaters included)
     - 1.364 (2,415)
   * - hold buffers
     - 1.006 (3,176)
     - 0.509 (1,878)
     - 0.682 (2,296)
   * - repeaters of long wires
     - 0.301 (87)
     - (with the repair buffers)
     - 0.003 (29)
   * - logic
     - 3.026
     - 2.622
     - 1.792
   * - leakage of the standard cells
     - 0.016
     -
     - 0.008
   * - total
     - 72.570
     - about 71.6
     - 66.864

cluster-power-1 was stopped in its final stage once cluster-power-2 had
shown the way; its column is the estimate of its routing stage's database
(12.55 mW of standard cells, by the method of the tree-stage table, whose
figure for cluster-rebuild-3's final database is 0.06 mW above sign-off's).
It would have missed the goal.

Of the 5.71 mW recovered in the standard cells (13.52 to 7.82 mW), the
repair buffers and repeaters give 3.78 mW, nearly all from the stores'
write data held still; the logic 1.23 mW, from RVT and from the feature inverters, which
the isolating gates took in (bits 10, 100 and 220 now leave their
registers through one NOR2 towards the stores and a net of 26 to 28 um to
the lanes); the hold buffers
0.32 mW, from the hold budget and RVT; the clock 0.40 mW, from the smaller
tree buffers. The memories' Liberty power moved by 0.003 mW: their write
data pins switch less, and their charge per clock edge is unchanged.

The spent setup slack: +234.0 ps at SS in release 1.0, +52.1 ps in 1.1.
Hold at FF: +13.6 ps in 1.0, +19.8 ps in 1.1.

For the engine, four copies at 5.71 mW less each come to 22.8 mW, so the
engine's sign-off power of release 1.0 (343.95 mW) would fall to about
321 mW with the top's own cells as they were (a projection, not a run).
The engine's run of release 1.1 is recorded in runs/release-1.1.rst once
it has been made.

Engine
------

The engine of release 1.1 has not been built to sign-off yet. A trial of
the top on cluster-power-2's views (top-power-trial-1, db4bc96's flow, 12
threads beside the partition's sign-off) shows what to expect:

* The partition's views ask the top for 3 to 4 ps more hold at the
  ``bcast_feat`` pins than release 1.0's did (hold constraint at FF 43.8 to
  73.0 ps against 39.7 to 70.1 ps over the 512 bits, timing views of
  cluster-power-2 and cluster-rebuild-3), so the 10 ps budget comes to the
  top mostly as the faster tree's shorter insertion delay.
* The top's tree stage inserted 2,696 hold buffers (2,545 in top-rebuild-3,
  release 1.0's inputs). In top-rebuild-3, 1,618 of the 2,545 stand on scan
  shift paths (Q to SI between registers of different clock branches, a
  hold check in both modes since the flow times SI with ``scan_en``
  released) and 575 behind the ``in_`` ports, whose minimum of 0 is the
  specification's.
* Its placement reads -210.1 ps of setup at SS with a TNS of -9,369 ps,
  against -202.1 and -1,481 ps for release 1.0's inputs (top-rebuild-3),
  all in the west column: the ingest's entry registers and the feature
  buffer's write data, from ``u_ingest.read_pointer_reg`` through the
  write multiplexer. After repair on global routes it reads -120.3 ps at
  SS and -5.9 ps of hold at FF, within the range of earlier tops at that
  point (-174.7 ps in top-closure-1, -134.4 ps in top-closure-3, -64.6 ps
  in top-closure-4, whose routed extraction then read -18.4 and -18.3 ps).
  Routed and extracted (routing stage, 07:57 to 10:08), it reads -22.5 ps
  of setup at SS (TNS -524.7 ps) and -2.9 ps of hold at FF, beside
  top-closure-4's -18.3 ps at the same point, which its ECO stage and final
  swaps took to +5.9 ps. Its ECO stage (from 10:08) repaired to 0.0 ps of
  setup at SS and +10.0 ps of hold at FF on those wires, with 18 buffers
  and 140 hold buffers, before routing the whole top again.

The top's own power classes of release 1.0 (from the sign-off power
report of top-rebuild-2; no top sign-off folder was rebuilt here): 4,395
placement repair buffers, most of them on the feature word's way from the
feature buffer's banks in the west column to the S0 station registers in
the band (seven buffers a bit at the tree stage of top-rebuild-3); 3,436
repeaters of long wires along the band; the hold buffers above. No top
change is made in this release: the projection of the engine's power
(about 321 mW) meets its goal on the partition's recovery alone.

The engine of release 1.1 (top-reset-1 on cluster-reset-1, commit 9ce8b59,
runs/release-1.1.rst) draws 320.47 mW at sign-off, against the goal of
333.0 and 343.95 mW in release 1.0. Its split (``make power-classes``):
partitions 267.458 mW (four times 66.864), memories 17.472, ``power.macro_mw``
6.600, sequential 7.741, repair buffers 6.886 (4,892), clock 5.443,
repeaters 5.305 (3,052), logic 2.545, hold buffers 0.881 (5,202), port
buffers 0.093 and leakage 0.045 mW. These rest on the memories'
typical-only views and are estimates.

The build of release 1.1 is top-reset-3 on cluster-reset-3 (commit ff97644,
signed off again at 04329ef, runs/release-1.1.rst), another route of the
same top with hold swaps in its final stage. It draws 320.50 mW at
sign-off: partitions 267.458 mW, memories 17.472, ``power.macro_mw`` 6.600,
sequential 7.744, repair buffers 6.907 (4,893), clock 5.437, repeaters
5.290 (3,047), logic 2.534, hold buffers 0.925 (5,354), port buffers 0.091
and leakage 0.045 mW (``make power-classes`` in its ``make signoff``). These
too are estimates.
