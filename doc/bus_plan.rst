Bus plan
========

Every bus of ``fie_engine`` runs in the south band (y = 0 to 36 um) or
inside the west and east blocks. The band carries the broadcast trunk from
S0 to the four S1 stations, the leaf returns to the accumulator, and the
control lines between the sequencer, ingest, accumulator, score output and
ring. Each partition takes its 538 ``bcast_`` inputs and gives its 20
``leaf_`` outputs on its south edge, above its S1 and its first leaf
station, so a bus meets a partition only where it starts or ends in it.

The figures in this manual come from run top-eco-6. They were read from
the top's final database, the partition's final database of run
cluster-route-5, and the netlists and parasitics of both levels as the
sign-off run exported them. They are to be replaced by the release build's
figures, made with the command given under Making the figures. Positions
are cell centres in um from the die's lower-left corner, and a station is
given by the range of its registers, pins or macros. Widths are in bits.

Buses and stations
------------------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - stations in order, placed (x, y in um)
   * - ingest stream (``in_valid``, ``in_data``, ``in_kind``, ``in_tag``,
       ``in_last``)
     - 275
     - #. west pins (x 0, y 2 to 234)
       #. the ingest's entry registers, 549 (x 41 to 129, y 20 to 215)
   * - ``in_ready``
     - 1
     - #. ingest register (2, 3)
       #. west pin (0, 2)
   * - feature write
     - 256 data and the write enables
     - #. entry registers, 512 (x 41 to 61, y 22 to 215)
       #. the four feature buffers (x 18, y 59 to 203)
   * - feature read
     - 2 x 512
     - #. feature address register, 8 (x 73 to 129, y 31 to 33)
       #. feature buffers
       #. S0 feature registers, 513 (x 53 to 129, y 28 to 112)
   * - model load data
     - 256
     - #. the sequencer's load-data register (x 47 to 66, y 31 to 77)
       #. the feature buffer's load-data register (x 50 to 69, y 30 to 74)
       #. S0 feature registers (x 53 to 80, y 29 to 112)
   * - broadcast trunk
     - 512 features, 23 command fields, 4 load enables, 2 valids
     - #. issue register, 28 (x 407 to 438, y 23 to 29)
       #. stage 1, 28 (x 406 to 434, y 22 to 29)
       #. S0 command, 24 (x 408 to 435, y 24 to 30), and S0 features as
          above
       #. the S1 of each partition, 26 command and 512 feature registers,
          all at y 26 to 33. For ``u_cluster0`` the command registers lie
          at x 175 to 407 and the feature registers at x 133 to 224, for
          ``u_cluster1`` at 329 to 407 and 294 to 376, for ``u_cluster2``
          at 445 to 495 and 448 to 559, and for ``u_cluster3`` at 440 to
          621 and 434 to 692.
   * - partition inputs
     - 4 x 538
     - #. each S1, as above
       #. the partition's ``bcast_`` pins at y 36, at x 137 to 212, 297 to
          372, 458 to 533 and 618 to 693 for ``u_cluster0`` to
          ``u_cluster3``
       #. its input registers, 538, at y 38 to 114 (most near y 45), at x
          149 to 199, 309 to 360, 470 to 520 and 630 to 681
   * - leaf return
     - 4 x 20
     - #. the partition's ``leaf_sum`` and ``leaf_valid`` registers, at y
          75 to 80 and x 176 to 181, 337 to 342, 497 to 503 and 658 to 663
          for ``u_cluster0`` to ``u_cluster3``
       #. its ``leaf_`` pins at y 36, at x 175 to 177, 335 to 338, 496 to
          498 and 656 to 659
       #. leaf station 1, at x 181 to 206, 334 to 342, 494 to 553 and 650
          to 659
       #. leaf station 2, at x 193 to 310, 340 to 349, 535 to 559 and 640
          to 652
       #. leaf station 3, at x 311 to 376, 347 to 356, 553 to 563 and 623
          to 646
       #. the accumulator's input register, at x 359 to 633 (with the item
          counter), 357 to 375, 566 to 609 and 614 to 639

       The stations and input registers lie at y 25 to 33.
   * - tag write
     - 24
     - #. ingest head, 39 (x 66 to 438, y 20 to 31)
       #. the accumulator's tag register, 24 (x 437 to 732, y 28 to 33)
       #. score memory (760, 50)
   * - accumulator busy
     - 2
     - #. the accumulator's item counter and its sum valid and item
          registers, 19 (x 626 to 746, y 27 to 39)
       #. the ingest's copy of busy (605, 30)
   * - batch base and count (``leaf_base``, ``leaf_bank``, ``leaf_count``)
     - 40
     - #. the sequencer's leaf registers (x 598 to 741, y 29 to 36)
       #. the accumulator's score add, 32 (x 733 to 748, y 30 to 43), and
          the score output's read registers, 8 (x 606 to 749, y 30 to 39)
   * - batch done (``batch_done``, ``batch_done_bank``, ``scores_read``)
     - 3
     - #. score output registers (x 614 to 718, y 30 to 33)
       #. registers in the sequencer, ingest and ring, 6 (x 441 to 651,
          y 26 to 31)
   * - configuration shadow
     - 33
     - #. ring shadow (x 709 to 730, y 26 to 32)
       #. the sequencer's batch base (x 709 to 733, y 27 to 33)
   * - error flags
     - 2
     - #. the ingest's error registers (x 137 and 634, y 29)
       #. the ring's error registers (647, 28 to 29)
   * - score stream (``score_valid``, ``score_ready``, ``score_value``,
       ``score_tag``)
     - 50
     - #. score output registers, 49 (x 723 to 752, y 33 to 55)
       #. east pins (x 765, y 37 to 95)
   * - ring and resets (``ring_in``, ``ring_out``, ``ring_shift``,
       ``ring_update``, ``rst_n``, ``ring_rst_n``)
     - 6
     - #. south pins at the west end (x 5 to 35, y 0)
       #. ring registers and reset synchronizers, 140 (x 627 to 731, y 22
          to 31)
   * - partition reset
     - 1, to 4 pins
     - #. reset register (408, 30)
       #. the partitions' ``rst_n`` pins (x 174 to 656, y 36)
   * - scan chains
     - 21 in, 21 out
     - #. scan-in pins (x 45 to 693, y 0)
       #. the partitions' 16 scan inputs and 16 scan outputs (x 136 to
          694, y 36)
       #. scan-out pins (x 50 to 694, y 0)
   * - ``scan_en``
     - 1
     - #. south pin (40, 0), to every scan flip-flop and clock gate

The placer did not keep the order of the specification's floorplan (Plan,
section Top) everywhere. The sequencer's issue register, stage 1 and the S0
command registers sit in the middle of the band at x = 407 to 438 um,
while the S0 feature registers stay at the west end. The ring's registers
sit at x = 627 to 731 um, while its pins are at the west end. The leaf
stations of ``u_cluster1`` to ``u_cluster3`` bunch below their partitions,
and the accumulator's input registers spread along the band from x = 357
to 639 um. The latencies are the same in all four placements even so
(Fixed latencies).

Routed layers
-------------

A bus's wires are the nets into each of its stations, traced back through
repeaters and one level of logic to the registers, macros, ports or
partition pins that drive them. For some buses the nets out of a station
are added, traced on through repeaters (the feature buffers' outputs, for
one). A net that serves two buses counts in both. Lengths are in um of
routed wire, without vias.

.. list-table::
   :header-rows: 1

   * - bus
     - nets
     - total
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - ingest stream
     - 2,919
     - 27,772
     - 7,337
     - 7,545
     - 4,207
     - 1,607
     - 6,680
     - 396
   * - ``in_ready``
     - 5
     - 143
     - 52
     - 48
     - 40
     - 3
     - 0
     - 0
   * - feature write
     - 2,477
     - 96,919
     - 9,976
     - 41,203
     - 12,342
     - 24,819
     - 2,843
     - 5,737
   * - feature read
     - 2,519
     - 90,718
     - 9,796
     - 23,158
     - 15,578
     - 24,824
     - 4,645
     - 12,717
   * - model load data
     - 1,124
     - 4,505
     - 1,493
     - 2,421
     - 523
     - 32
     - 12
     - 24
   * - broadcast trunk
     - 6,201
     - 370,060
     - 119,163
     - 55,517
     - 108,545
     - 13,333
     - 72,891
     - 611
   * - partition inputs
     - 4,484
     - 46,308
     - 12,455
     - 12,384
     - 12,732
     - 2,958
     - 5,739
     - 40
   * - leaf return
     - 1,204
     - 12,217
     - 5,910
     - 2,936
     - 2,780
     - 290
     - 301
     - 0
   * - tag write
     - 202
     - 10,956
     - 4,096
     - 1,731
     - 3,387
     - 273
     - 1,470
     - 0
   * - accumulator busy
     - 7
     - 163
     - 97
     - 40
     - 27
     - 0
     - 0
     - 0
   * - batch base and count
     - 80
     - 499
     - 275
     - 123
     - 101
     - 1
     - 0
     - 0
   * - batch done
     - 22
     - 822
     - 330
     - 146
     - 205
     - 15
     - 128
     - 0
   * - configuration shadow
     - 86
     - 943
     - 321
     - 127
     - 494
     - 0
     - 0
     - 0
   * - error flags
     - 9
     - 621
     - 120
     - 72
     - 275
     - 29
     - 125
     - 0
   * - score stream
     - 153
     - 2,166
     - 401
     - 942
     - 477
     - 79
     - 265
     - 1
   * - ring and resets
     - 65
     - 4,397
     - 2,841
     - 195
     - 867
     - 52
     - 440
     - 2
   * - partition reset
     - 4
     - 554
     - 19
     - 25
     - 315
     - 35
     - 160
     - 0
   * - scan chains
     - 117
     - 2,988
     - 771
     - 1,272
     - 164
     - 288
     - 490
     - 3
   * - ``scan_en``
     - 306
     - 8,917
     - 2,677
     - 4,396
     - 1,357
     - 169
     - 317
     - 1
   * - all signal nets of the top
     -
     - 739,608
     - 201,264
     - 167,518
     - 178,317
     - 69,874
     - 103,062
     - 19,573

The band's east-west runs use M2 as much as M4 and M6, and M2 carries a
third of the broadcast trunk. Of the top's 19,573 um of signal wire on M7,
19,386 um lie in the west block over the feature buffers, and none over
the partitions.

Feedthroughs
------------

No bus has a feedthrough, and none is needed. Every station of the top
lies in the band, the west block or the east block, and every partition
pin is on the partition's south edge facing the band, so no bus has a
reason to cross a partition. The strip north of the partitions (y = 228.2
to 236 um) holds no station, and the placer used only its west end, for
13 repeaters at x = 102 to 122 um.

Each partition's abstract blocks M1 to M6 from x = 1.08 to 147.53 um of
its 148.6 um width. The top's routed signal wire inside that area, more
than 2 um above the partition's south edge, is 0.0 um on every layer, M7
included, so M7 over the partitions is left to the top's supply straps.
The 1.08 um strips beside the blocked area lie inside the partition's
outline, and the top routes vertical M3 and M5 wires in them in places (at
x = 100.0 to 100.3 um beside ``u_cluster0``, for one).

Cuts of the band
----------------

A signal net counts at a vertical cut when one of its routed wire segments
below y = 36 um spans the cut's x. Cuts stand at the partitions' edges and
centres. Tracks are the horizontal tracks of the band's height on the
layers that carry the crossings (M2, M4 and M6), less those under supply
rails and straps. The busiest cut lies below the middle of ``u_cluster0``,
under its S1 and pin window, where the whole trunk still runs east, with
753 nets on 2,071 free tracks. The specification planned
about 650 signals at the busiest cut against 1,312 tracks on M4 and M6
(Plan, section Top). The band is at most 36% used at any cut.

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - nets
     - M2 nets / free tracks
     - M4 nets / free tracks
     - M6 nets / free tracks
     - nets per free track
   * - 99.79
     - 573
     - 282 / 812
     - 178 / 750
     - 113 / 509
     - 28%
   * - 174.10
     - 753
     - 316 / 812
     - 262 / 750
     - 180 / 509
     - 36%
   * - 248.40
     - 635
     - 263 / 812
     - 217 / 750
     - 155 / 509
     - 31%
   * - 260.35
     - 636
     - 281 / 812
     - 204 / 750
     - 151 / 509
     - 31%
   * - 334.66
     - 693
     - 257 / 812
     - 274 / 750
     - 169 / 509
     - 33%
   * - 408.96
     - 653
     - 260 / 812
     - 249 / 750
     - 145 / 509
     - 32%
   * - 420.91
     - 648
     - 256 / 812
     - 241 / 750
     - 151 / 509
     - 31%
   * - 495.22
     - 679
     - 266 / 812
     - 270 / 750
     - 147 / 509
     - 33%
   * - 569.52
     - 659
     - 268 / 812
     - 233 / 750
     - 159 / 509
     - 32%
   * - 581.47
     - 655
     - 275 / 812
     - 225 / 750
     - 155 / 509
     - 32%
   * - 655.78
     - 428
     - 163 / 812
     - 168 / 750
     - 97 / 509
     - 21%
   * - 730.08
     - 140
     - 53 / 812
     - 76 / 750
     - 13 / 509
     - 7%

The band holds 933 M2, 750 M4 and 563 M6 tracks (2,246). The M2 rails of
the cell rows take 121 of the M2 tracks and the M6 straps 54 of the M6
tracks at every cut. A net that crosses a cut on two layers counts once in
the nets and once on each layer.

Flat slack by bus
-----------------

The slacks come from the flat timing check's own sessions, which time the
top with its four partitions linked flat, each level with its extracted
parasitics, at SS and FF in ``func`` and ``shift``. A bus's slack is the
worst over the endpoints where it ends, which are the data inputs of its
stations after the first or its output pins. Setup is at SS and hold at
FF, in ps.

.. list-table::
   :header-rows: 1

   * - bus
     - endpoints
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - timed in ``shift``
   * - ingest stream
     - 549
     - 4.6
     - 10.9
     - 9,004.8
     - 15.6
     - 549
   * - ``in_ready``
     - 1
     - 70.3
     - 108.5
     - 9,070.1
     - 103.8
     - 1
   * - feature write (estimate)
     - 1,028
     - 38.2
     - 13.1
     - 9,038.2
     - 13.1
     - 1,028
   * - feature read (estimate)
     - 543
     - 34.9
     - 19.4
     - 9,034.9
     - 21.2
     - 31
   * - model load data
     - 514
     - 51.3
     - 15.4
     - 9,246.0
     - 122.2
     - 2
   * - broadcast trunk
     - 2,208
     - 13.1
     - 27.0
     - 9,081.1
     - 27.0
     - 160
   * - partition inputs
     - 2,152
     - 344.5
     - 3.6
     - 9,378.2
     - 38.6
     - 8
   * - leaf return
     - 317
     - 218.9
     - 9.2
     - 9,218.9
     - 9.2
     - 317
   * - tag write
     - 24
     - 54.9
     - 11.1
     - 9,054.9
     - 11.1
     - 24
   * - accumulator busy
     - 1
     - 270.6
     - 58.3
     - 9,270.6
     - 58.3
     - 1
   * - batch base and count
     - 40
     - 151.5
     - 14.3
     - 9,151.5
     - 14.3
     - 40
   * - batch done
     - 6
     - 30.8
     - 36.2
     - 9,030.8
     - 36.2
     - 6
   * - configuration shadow
     - 32
     - 13.7
     - 14.3
     - 9,013.7
     - 14.3
     - 32
   * - error flags
     - 2
     - 324.8
     - 13.8
     - 9,324.8
     - 13.8
     - 2
   * - score stream
     - 98
     - 29.2
     - 13.6
     - 9,029.4
     - 13.6
     - 98
   * - ring and resets
     - 69
     - 391.7
     - 14.5
     - 391.7
     - 45.7
     - 5
   * - partition reset
     - 1
     - 462.3
     - 202.4
     - 9,462.3
     - 202.4
     - 1
   * - scan chains (at the scan-out pins)
     - 21
     - 306.7
     - 59.7
     - 4,406.9
     - 55.0
     - 5

The worst setup in ``func`` is the ingest stream's, 4.6 ps at
``u_ingest.entry_data[192]_reg`` from ``in_data[192]``, which is also the
flat run's worst. The tightest hold on a bus is 3.6 ps, on
``bcast_feat[1798]_reg`` into ``u_cluster0/feat_q[262]_reg``. The flat
run's worst hold in ``func`` (3.0 ps) is on a scan input of the ingest's
entry registers and belongs to no bus. The feature buffers and the score
memory are timed with their typical-only views at both corners, so the
slacks of the feature write and feature read are estimates.

In ``shift`` the flat sessions constrain only 4,932 of the 30,606
endpoints. With ``scan_en`` at 1 the conditions in the flip-flops' timing
views turn most data checks off, as intended. The scan inputs of 8,271 of
the 9,701 flip-flops have no timed path either, among them those of the
S0 feature registers, which run on the gated clock of S0, and those of
every partition register. No path through the partitions' scan pins is
timed. The cause was not found. The ``shift`` columns cover only the
endpoints counted in the last column, and the flat check's pass in
``shift`` rests on the same subset.

Partition port budgets
----------------------

The partition's ports are timed in its own sign-off against windows set
from the mean clock arrival at its registers. The same windows stand in
its constraints and in its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - window outside the partition
     - left to the partition after 30 ps uncertainty
   * - ``bcast_*``
     - ``func``
     - input, 0 to 350 ps
     - 620 ps to the input register
   * - ``rst_n``
     - ``func`` and ``shift``
     - input, 0 to 350 ps
     - 620 ps
   * - ``leaf_*``
     - ``func``
     - output, 0 to 350 ps
     - 620 ps from the sum register
   * - ``scan_in*``, ``scan_out*``
     - ``func`` and ``shift``
     - 0 to 350 ps
     - 620 ps in ``func``, 9,620 ps in ``shift``
   * - ``bcast_*``, ``leaf_*``
     - ``shift``
     - 0 to 350 ps
     - 9,620 ps

Every input is driven by a BUFx4 and every output sees 5 fF, in both
modes. The 350 ps outside cover the S1 station's clock to output, about 50 ps,
and the rise from the band into the pins, under 100 um of vertical wire
with a buffer where the fan-out needs one. The same 350 ps cover the drop
from the ``leaf_`` pins to the first leaf station and its setup. The
partition keeps 1,000 - 350 - 30 = 620 ps for its own short path, since
every ``bcast_`` input goes straight into a register and every ``leaf_``
output comes straight from one. The minimum of 0 ps makes the partition
hold on its own against an outside path of no delay. The scan ports keep
the 350 ps in ``shift`` too, since they meet the same stations in the
band, which is tighter than the 5 ns of the specification (Plan, section
Partition ports).

Flat timing across the boundary closes on top of these windows. The worst
path through each port group of each copy, in ``func``:

.. list-table::
   :header-rows: 1

   * - copy
     - ``bcast_*`` setup / hold
     - ``leaf_*`` setup / hold
     - ``rst_n`` setup / hold
     - ``scan_in*`` setup / hold
     - ``scan_out*`` setup / hold
   * - ``u_cluster0``
     - 366.9 / 3.6
     - 524.6 / 33.7
     - 352.5 / 185.3
     - 331.1 / 10.3
     - 306.7 / 93.4
   * - ``u_cluster1``
     - 501.0 / 14.2
     - 551.4 / 25.2
     - 393.7 / 157.0
     - 318.6 / 19.0
     - 321.1 / 83.9
   * - ``u_cluster2``
     - 508.2 / 8.2
     - 496.4 / 17.7
     - 486.7 / 107.7
     - 319.0 / 19.6
     - 322.2 / 82.2
   * - ``u_cluster3``
     - 344.5 / 17.4
     - 554.5 / 29.6
     - 373.5 / 197.2
     - 325.5 / 16.0
     - 316.7 / 86.7

Setup is at SS and hold at FF, in ps. Every path across the boundary has
at least 306.7 ps of setup left, so the top and the partition together use
well under the cycle on these hops. Hold is the binding side, with 3.6 ps
on the ``bcast_`` inputs of ``u_cluster0``.

Fixed latencies
---------------

The flat-netlist simulation (the top's final netlist with four copies of
the partition's) counts the edges from the sequencer's issue register to
each partition's command input register, and from each partition's
``leaf_sum`` register to the accumulator's input register. The features
take the same four edges, from the feature address register at n + 4 to
the partition's feature register at n + 8 (Plan, section Broadcast). The
simulation does not probe that path on its own, and it is covered by the
64 scores, which all come out right.

.. list-table::
   :header-rows: 1

   * - placement
     - broadcast (edges)
     - leaf return (edges)
   * - ``u_cluster0``
     - 4 over 5,632 items
     - 4 over 512 sums
   * - ``u_cluster1``
     - 4 over 5,632 items
     - 4 over 512 sums
   * - ``u_cluster2``
     - 4 over 5,632 items
     - 4 over 512 sums
   * - ``u_cluster3``
     - 4 over 5,632 items
     - 4 over 512 sums

The issue register reaches the S0 command registers in 2 edges. These
counts come from the trace of the latency simulation that the project's
own checks ran on top-eco-6's signed-off netlists, analysed again for this
manual. The simulation itself was not run again.

Making the figures
------------------

One command makes every figure above. Its inputs are the final databases,
netlists and parasitics of a build, and it writes its report to
``OUT/bus_report.txt``.

.. code-block:: text

   ENGINE_ODB=build/fie_engine/6_final.odb \
   CLUSTER_ODB=build/fie_cluster/6_final.odb \
   ENGINE_NETLIST=build/signoff/fie_engine/layout/final.v \
   CLUSTER_NETLIST=build/signoff/fie_cluster/layout/final.v \
   ENGINE_SPEF_DIR=build/signoff/fie_engine/parasitics \
   CLUSTER_SPEF_DIR=build/signoff/fie_cluster/parasitics \
   OUT=build/checks/buses flow/bus_report.sh

.. list-table::
   :header-rows: 1

   * - step
     - tool
     - output in ``OUT``
   * - stations, layers and wire over the partitions
     - flow/scripts/bus_layers.tcl in ``openroad``
     - ``layers.txt``
   * - cuts of the band and their tracks
     - flow/scripts/bus_cuts.tcl in ``openroad``
     - ``cuts.txt``
   * - flat timing, one session at a time (``FLAT_JOBS``)
     - checks/timing/flat.sh
     - ``flat/``, ``flat.txt``
   * - slack by bus and by partition port group
     - checks/timing/bus_slack.py
     - ``slack.txt``
   * - latency in all four placements
     - checks/gatesim/run.sh latency, or checks/gatesim/analyze.py on
       ``LATENCY_TRACE`` when it is set
     - ``latency.txt``

The command exits 2 when a step cannot run or its output is incomplete,
and 1 when the flat timing, a bus or the latency misses its limit. For
top-eco-6 it ran with ``LATENCY_TRACE`` set to the trace of the own
checks' latency simulation, and took about 3 minutes on one thread.
