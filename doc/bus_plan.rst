Bus plan
========

Every bus of the top runs in the south band (y = 0 to 36 um) or in the west
and east blocks, and flows east, except the ingest's few control lines back
from the accumulator. The band routes east-west on M2, M4 and M6, and rises
on M3, M5 and M7. The partitions block M1 to M6, and no signal of the top
crosses a partition: no partition carries a feedthrough, and M7 over the
partitions carries only the top's supply straps. Widths are in bits, and
stations are the registers that a bus passes, in order.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - from, stations, to
     - place
   * - ingest stream (``in_valid``, ``in_data``, ``in_kind``, ``in_tag``,
       ``in_last``)
     - 275
     - west pins, the ingest's two entry registers
     - west block, pins on M6 over the feature buffers
   * - ``in_ready``
     - 1
     - ingest register held beside its pin
     - west block
   * - feature write
     - 256 data, 8 address and enables
     - ingest entry registers, each feature buffer's write port
     - west block
   * - feature read
     - 2 x 512
     - low and high macros of each bank, bank mux, S0
     - west block into the band's west end
   * - broadcast trunk
     - 512 features, 23 command fields, 4 load enables, 2 valids
     - sequencer issue register, stage 1, S0, the S1 of each partition,
       the partition's ``bcast_`` pins
     - band, eastward from S0 to the S1 below each partition's pin window
   * - partition inputs
     - 4 x 538
     - each S1, the partition's ``bcast_in`` registers
     - short rises on M3 and M5 into each pin window
   * - leaf return
     - 4 x 20
     - each partition's ``leaf_valid`` and ``leaf_sum``, three leaf stations,
       the accumulator's input register
     - band, eastward to the east block
   * - tag write
     - 24
     - ingest head, the accumulator's tag register, its memory
     - band, west to east
   * - accumulator busy
     - 2
     - the accumulator's set and clear terms, the ingest's copy of busy
     - band, east to west
   * - score stream (``score_valid``, ``score_ready``, ``score_value``,
       ``score_tag``)
     - 50
     - accumulator, score output registers, east pins
     - east block
   * - ring (``ring_in``, ``ring_out``, ``ring_shift``, ``ring_update``),
       resets, ``scan_en``
     - 8
     - south pins at the west end, the ring registers and synchronizers
     - band, west end
   * - scan chains
     - 21 in, 21 out
     - chains 0 to 15 through the partitions, 16 to 19 and 20 in the top
     - south pins below each partition and at the west end

The busiest cut was planned at about 650 signals. The cut counts of the
routed top and the worst slack of each bus in the flat run are recorded in
the run records (runs/), with the run that measured them.
