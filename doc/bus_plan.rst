Bus plan
========

Every bus of ``fie_engine`` runs in the south band (y = 0 to 36 um) or
inside the west and east blocks. The band carries the broadcast trunk from
S0 to the four S1 stations, the leaf returns to the accumulator, and the
control lines between the sequencer, ingest, accumulator, score output and
ring. Each partition takes its 538 ``bcast_`` inputs and gives its 20
``leaf_`` outputs on its south edge, above its S1 and its first leaf
station, so a bus meets a partition only where it starts or ends in it.

The figures in this manual come from run top-closure-4, the top built on
the partition's run cluster-closure-3, both from commit db29c46. They were
read from the top's and the partition's final databases and from the
netlists and parasitics of both levels as the sign-off runs exported them.
Both passed sign-off with ``--record`` and with ``--release`` (release
1.0). Positions are cell centres in um from the die's lower-left
corner, and a station is given by the range of its registers, pins or
macros. Widths are in bits.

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
       #. the ingest's entry registers, 549 (x 41 to 129, y 18 to 212)
   * - ``in_ready``
     - 1
     - #. ingest register (2, 3)
       #. west pin (0, 2)
   * - feature write
     - 256 data and the write enables
     - #. entry registers, 512 (x 41 to 60, y 22 to 212)
       #. the four feature buffers (x 18, y 59 to 203)
   * - feature read
     - 2 x 512
     - #. feature address register, 8 (x 69 to 129, y 27 to 33)
       #. feature buffers
       #. S0 feature registers, 513 (x 54 to 129, y 29 to 112)
   * - model load data
     - 256
     - #. the sequencer's load-data register (x 47 to 65, y 31 to 77)
       #. the feature buffer's load-data register (x 49 to 68, y 31 to 73)
       #. S0 feature registers (x 54 to 82, y 29 to 112)
   * - broadcast trunk
     - 512 features, 23 command fields, 4 load enables, 2 valids
     - #. issue register, 28 (x 423 to 449, y 25 to 30)
       #. stage 1, 28 (x 423 to 448, y 26 to 31)
       #. S0 command, 24 (x 425 to 450, y 26 to 31), and S0 features as
          above
       #. the S1 of each partition, 26 command and 512 feature registers,
          all at y 26 to 33. For ``u_cluster0`` the command registers lie
          at x 175 to 424 and the feature registers at x 132 to 235, for
          ``u_cluster1`` at 328 to 425 and 291 to 376, for ``u_cluster2``
          at 447 to 496 and 449 to 544, and for ``u_cluster3`` at 447 to
          621 and 453 to 691.
   * - partition inputs
     - 4 x 538
     - #. each S1, as above
       #. the partition's ``bcast_`` pins at y 36, at x 137 to 212, 297 to
          372, 458 to 533 and 618 to 693 for ``u_cluster0`` to
          ``u_cluster3``
       #. its input registers, 538, at y 38 to 115 (most near y 45), at x
          148 to 199, 309 to 360, 469 to 520 and 630 to 681
   * - leaf return
     - 4 x 20
     - #. the partition's ``leaf_sum`` and ``leaf_valid`` registers, at y
          75 to 80 and x 175 to 179, 335 to 340, 496 to 500 and 656 to 661
          for ``u_cluster0`` to ``u_cluster3``
       #. its ``leaf_`` pins at y 36, at x 175 to 177, 335 to 338, 496 to
          498 and 656 to 659
       #. leaf station 1, at x 179 to 209, 335 to 343, 492 to 567 and 647
          to 658
       #. leaf station 2, at x 196 to 308, 340 to 350, 564 to 574 and 641
          to 651
       #. leaf station 3, at x 313 to 373, 348 to 357, 569 to 579 and 614
          to 647
       #. the accumulator's input register, at x 360 to 633 (with the item
          counter), 358 to 376, 591 to 600 and 612 to 636

       The stations and input registers lie at y 25 to 33.
   * - tag write
     - 24
     - #. ingest head, 39 (x 72 to 469, y 18 to 29)
       #. the accumulator's tag register, 24 (x 422 to 707, y 24 to 33)
       #. score memory (760, 50)
   * - accumulator busy
     - 2
     - #. the accumulator's item counter and its sum valid and item
          registers, 19 (x 623 to 750, y 27 to 38)
       #. the ingest's copy of busy (589, 29)
   * - batch base and count (``leaf_base``, ``leaf_bank``, ``leaf_count``)
     - 40
     - #. the sequencer's leaf registers (x 582 to 745, y 28 to 33)
       #. the accumulator's score add, 32 (x 734 to 752, y 33 to 43), and
          the score output's read registers, 8 (x 602 to 750, y 30 to 40)
   * - batch done (``batch_done``, ``batch_done_bank``, ``scores_read``)
     - 3
     - #. score output registers (x 610 to 736, y 31 to 32)
       #. registers in the sequencer, ingest and ring, 6 (x 454 to 665,
          y 28 to 32)
   * - configuration shadow
     - 33
     - #. ring shadow (x 711 to 734, y 26 to 32)
       #. the sequencer's batch base (x 710 to 736, y 27 to 33)
   * - error flags
     - 2
     - #. the ingest's error registers (x 134 and 649, y 29)
       #. the ring's error registers (x 683 to 684, y 30)
   * - score stream (``score_valid``, ``score_ready``, ``score_value``,
       ``score_tag``)
     - 50
     - #. score output registers, 49 (x 726 to 753, y 33 to 54)
       #. east pins (x 765, y 37 to 95)
   * - ring and resets (``ring_in``, ``ring_out``, ``ring_shift``,
       ``ring_update``, ``rst_n``, ``ring_rst_n``)
     - 6
     - #. south pins at the west end (x 5 to 35, y 0)
       #. ring registers and reset synchronizers, 140 (x 628 to 731, y 24
          to 32)
   * - partition reset
     - 1, to 4 pins
     - #. reset register (423, 31)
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
command registers sit in the middle of the band at x = 423 to 450 um,
while the S0 feature registers stay at the west end. The ring's registers
sit at x = 628 to 731 um, while its pins are at the west end. The leaf
stations of ``u_cluster1`` to ``u_cluster3`` bunch below their partitions,
and the accumulator's input registers spread along the band from x = 358
to 636 um. The latencies are the same in all four placements even so
(Fixed latencies).

These places cost neither timing nor power, so they are left to the
placer rather than bound by a fence (figures of top-rebuild-3, the top of
release 1.0 rebuilt to its clock tree stage, placement parasitics):

* The ring sits beside the registers it configures: its 33-bit shadow
  feeds the sequencer's batch base (x 710 to 736 um), which feeds the
  accumulator and score output at the east end. Fenced at the west end,
  the 33 shadow bits would cross the band instead of the six port nets.
  The six ring and reset inputs cross the band once each, from a port
  buffer at the pin; their paths keep 3.9 to 4.2 ns of setup at SS and
  297 to 400 ps of hold at FF (``ring_in``, ``ring_shift``,
  ``ring_update``, ``ring_out``), and the resets are bounded by their own
  maximum delays. They switch only while the ring shifts or a reset
  changes. ``ring_clk`` runs its tree about 700 um along the band at
  10 MHz: about 0.2 pF, some 1 uW at 0.7 V (estimate).
* The sequencer's issue register drives the commands of all four
  partitions' stations, so the middle of the band keeps its longest wire
  shortest; its paths keep 611 ps of setup at SS and 13.8 ps of hold at FF
  (a scan shift path).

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
     - 2,958
     - 32,113
     - 9,245
     - 8,907
     - 4,401
     - 2,307
     - 6,919
     - 334
   * - ``in_ready``
     - 3
     - 143
     - 54
     - 47
     - 40
     - 2
     - 0
     - 0
   * - feature write
     - 2,334
     - 104,829
     - 13,596
     - 45,240
     - 12,050
     - 24,246
     - 3,073
     - 6,624
   * - feature read
     - 2,539
     - 91,374
     - 9,979
     - 23,978
     - 15,193
     - 25,042
     - 5,044
     - 12,137
   * - model load data
     - 971
     - 4,584
     - 1,409
     - 2,531
     - 573
     - 48
     - 4
     - 19
   * - broadcast trunk
     - 6,526
     - 375,313
     - 123,295
     - 56,204
     - 108,734
     - 16,168
     - 70,521
     - 390
   * - partition inputs
     - 4,423
     - 47,073
     - 12,464
     - 13,080
     - 13,318
     - 2,951
     - 5,252
     - 8
   * - leaf return
     - 1,199
     - 12,142
     - 5,220
     - 2,730
     - 3,003
     - 299
     - 885
     - 4
   * - tag write
     - 158
     - 3,475
     - 1,775
     - 637
     - 823
     - 51
     - 189
     - 0
   * - accumulator busy
     - 14
     - 612
     - 183
     - 100
     - 162
     - 13
     - 154
     - 0
   * - batch base and count
     - 60
     - 620
     - 277
     - 151
     - 192
     - 0
     - 0
     - 0
   * - batch done
     - 12
     - 713
     - 314
     - 93
     - 184
     - 30
     - 92
     - 0
   * - configuration shadow
     - 57
     - 932
     - 420
     - 151
     - 155
     - 26
     - 181
     - 0
   * - error flags
     - 9
     - 715
     - 210
     - 94
     - 175
     - 37
     - 199
     - 0
   * - score stream
     - 152
     - 2,174
     - 546
     - 998
     - 319
     - 38
     - 273
     - 1
   * - ring and resets
     - 65
     - 4,628
     - 2,671
     - 388
     - 1,018
     - 67
     - 482
     - 2
   * - partition reset
     - 3
     - 553
     - 46
     - 6
     - 202
     - 60
     - 239
     - 0
   * - scan chains
     - 131
     - 4,449
     - 1,804
     - 1,135
     - 296
     - 444
     - 763
     - 7
   * - ``scan_en``
     - 332
     - 11,271
     - 4,242
     - 4,347
     - 1,802
     - 252
     - 578
     - 50
   * - all signal nets of the top
     -
     - 767,166
     - 214,666
     - 176,094
     - 181,386
     - 73,557
     - 101,749
     - 19,715

The band's east-west runs use M2 as much as M4 and M6, and M2 carries a
third of the broadcast trunk. Of the top's 19,715 um of signal wire on M7,
19,535 um lie in the west block over the feature buffers, and none over
the partitions.

Feedthroughs
------------

No bus has a feedthrough, and none is needed. Every station of the top
lies in the band, the west block or the east block, and every partition
pin is on the partition's south edge facing the band, so no bus has a
reason to cross a partition. The strip north of the partitions (y = 228.2
to 236 um) holds no station, and the placer used only its west end, above
``u_cluster0``, for 94 repeaters at x = 101 to 249 um.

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
768 nets on 2,071 free tracks. The specification planned about 650 signals
at the busiest cut against 1,312 tracks on M4 and M6 (Plan, section Top).
The band is at most 37% used at any cut.

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - nets
     - M2 nets / free tracks
     - M4 nets / free tracks
     - M6 nets / free tracks
     - nets per free track
   * - 99.79
     - 611
     - 270 / 812
     - 183 / 750
     - 158 / 509
     - 30%
   * - 174.10
     - 768
     - 317 / 812
     - 269 / 750
     - 182 / 509
     - 37%
   * - 248.40
     - 652
     - 268 / 812
     - 239 / 750
     - 145 / 509
     - 31%
   * - 260.35
     - 649
     - 290 / 812
     - 208 / 750
     - 151 / 509
     - 31%
   * - 334.66
     - 697
     - 264 / 812
     - 266 / 750
     - 169 / 509
     - 34%
   * - 408.96
     - 650
     - 280 / 812
     - 247 / 750
     - 124 / 509
     - 31%
   * - 420.91
     - 642
     - 280 / 812
     - 234 / 750
     - 128 / 509
     - 31%
   * - 495.22
     - 682
     - 264 / 812
     - 259 / 750
     - 160 / 509
     - 33%
   * - 569.52
     - 664
     - 280 / 812
     - 234 / 750
     - 152 / 509
     - 32%
   * - 581.47
     - 647
     - 268 / 812
     - 229 / 750
     - 151 / 509
     - 31%
   * - 655.78
     - 427
     - 170 / 812
     - 175 / 750
     - 83 / 509
     - 21%
   * - 730.08
     - 152
     - 77 / 812
     - 70 / 750
     - 7 / 509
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
FF, in ps. The ``scan_out`` ports are endpoints only in ``shift``, since
each is gated by ``scan_en``, so the scan chains have no ``func`` figure.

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
     - 10.0
     - 9.0
     - 9,010.0
     - 9.0
     - 549
   * - ``in_ready``
     - 1
     - 154.5
     - 74.7
     - 9,154.5
     - 74.7
     - 1
   * - feature write (estimate)
     - 1,028
     - 21.0
     - 10.2
     - 9,021.0
     - 10.2
     - 1,028
   * - feature read (estimate)
     - 543
     - 38.6
     - 19.5
     - 9,038.6
     - 19.5
     - 543
   * - model load data
     - 514
     - 38.3
     - 14.2
     - 9,038.3
     - 14.2
     - 514
   * - broadcast trunk
     - 2,208
     - 10.9
     - 31.6
     - 9,010.9
     - 31.6
     - 2,208
   * - partition inputs
     - 2,152
     - 268.5
     - 25.4
     - 9,268.5
     - 25.4
     - 2,152
   * - leaf return
     - 317
     - 208.1
     - 16.9
     - 9,208.1
     - 16.9
     - 317
   * - tag write
     - 24
     - 13.0
     - 15.2
     - 9,013.0
     - 15.2
     - 24
   * - accumulator busy
     - 1
     - 253.4
     - 62.3
     - 9,253.4
     - 62.3
     - 1
   * - batch base and count
     - 40
     - 149.5
     - 21.6
     - 9,149.5
     - 21.6
     - 40
   * - batch done
     - 6
     - 59.4
     - 32.8
     - 9,059.4
     - 32.8
     - 6
   * - configuration shadow
     - 32
     - 11.5
     - 14.9
     - 9,011.5
     - 14.9
     - 32
   * - error flags
     - 2
     - 261.4
     - 27.8
     - 9,261.4
     - 27.8
     - 2
   * - score stream
     - 98
     - 48.3
     - 22.7
     - 9,048.3
     - 22.7
     - 98
   * - ring and resets
     - 69
     - 216.4
     - 17.4
     - 216.4
     - 17.4
     - 69
   * - partition reset
     - 1
     - 515.5
     - 178.8
     - 9,515.5
     - 178.8
     - 1
   * - scan chains (at the scan-out pins)
     - 21
     - not timed
     - not timed
     - 4,465.9
     - 76.8
     - 21

The worst setup in ``func`` is the ingest stream's, 10.0 ps at
``u_ingest.entry_data[168]_reg`` from ``in_data[168]``, which is also the
flat run's worst. The tightest hold on a bus is also the ingest stream's,
9.0 ps at ``u_ingest.entry_data[174]_reg`` from ``in_data[174]``. The flat
run's worst hold in ``func`` (8.7 ps) is on a scan input of a leaf station
register (``bcast_feat[932]_reg`` into ``return_sum[111]_reg``) and belongs
to no bus. The feature buffers and the score memory are timed with their
typical-only views at both corners, so the slacks of the feature write and
feature read are estimates.

In ``shift`` the flat sessions constrain 30,321 of the 30,596 endpoints,
and in ``func`` 30,300. The check reads run-time copies of the kit's SEQ
Liberty files with the clock gates' CLK to GCLK ``when`` condition left
out, as sign-off does, so the registers behind the clock gates are timed in
``shift`` as well. The 21 more in ``shift`` are the ``scan_out`` ports.
Each ``scan_out`` is its chain's last output gated by ``scan_en``, and in
``func`` the case analysis of ``scan_en`` = 0 holds the gate's output at 0.
The gate's A pin is then an endpoint without a constraint, and the port is
not timed in ``func``, which is why the scan chains have no ``func``
figures.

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
     - input, 10 to 350 ps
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
output comes straight from one. The ``bcast_*`` inputs' minimum of 10 ps
(release 1.1) hands 10 ps of their hold window to the engine: with 0 the
partition alone held them 31 to 60 ps above the minimum at FF once
extracted, and flat timing read 25 to 50 ps (release 1.0). The partition's
timing views carry its hold requirement at each pin into the engine, whose
hold repair adds delay in the band wherever a station's path falls short.
The other minima of 0 ps make the partition hold on its own against an
outside path of no delay. The scan ports keep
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
     - 268.5 / 25.4
     - 591.5 / 27.6
     - 339.2 / 214.6
     - 306.4 / 23.3
     - not timed
   * - ``u_cluster1``
     - 471.2 / 44.1
     - 608.8 / 19.9
     - 408.2 / 168.8
     - 297.6 / 33.0
     - not timed
   * - ``u_cluster2``
     - 493.8 / 28.3
     - 513.6 / 20.3
     - 401.9 / 170.4
     - 303.0 / 24.6
     - not timed
   * - ``u_cluster3``
     - 313.3 / 49.7
     - 594.2 / 38.1
     - 288.7 / 252.3
     - 308.3 / 26.8
     - not timed

Setup is at SS and hold at FF, in ps. Every path across the boundary has
at least 268.5 ps of setup left, so the top and the partition together use
well under the cycle on these hops. Hold is the binding side, with 19.9 ps
on the ``leaf_`` outputs of ``u_cluster1``. The ``scan_out`` pins are not
timed in ``func`` (Flat slack by bus). In ``shift`` their groups keep at
least 9,391.3 ps of setup and 76.8 ps of hold.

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
own checks ran on the netlists that sign-off exported for top-closure-4 and
cluster-closure-3, analysed again for this manual. The simulation itself
was not run again.

Making the figures
------------------

One command makes the figures above. Its inputs are the final databases,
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
and 1 when the flat timing, a bus or the latency misses its limit.

For top-closure-4 it ran with ``LATENCY_TRACE`` set to the trace of the
own checks' latency simulation and with ``FLAT_JOBS=4``, beside the top's
``--release`` run, and passed (exit 0). Its first run on this build, with
bus_slack.py of db29c46, stopped at the slack step with status 2:

.. code-block:: text

   bus_slack: shift_slow lists other endpoints than func_slow
   bus_report: bus_slack.py failed, see OUT/slack.log

bus_slack.py then required the four flat sessions to list the same
endpoints. Since the ``scan_out`` gates came in, the 21 ``scan_out`` ports
are endpoints in ``shift`` only and the gates' inputs in ``func`` only.
bus_slack.py now requires equal endpoints only between the two corners of
a mode and lists a bus constrained in ``shift`` only as such. A bus with
no constrained endpoint in either mode, or one whose pattern matches no
endpoint, still stops it with status 2. The figures above are those of
the passing run.

The report gives no split of the M7 wire by area and no cell count north of
the partitions. The M7 wire west of ``u_cluster0``, the repeaters in the
north strip and the wires in the partitions' side strips were read from the
top's final database in a separate ``openroad`` session.
