Second layout
=============

The second pass rebuilt the partition for its static drop and the top from
synthesis, on the RTL with the ingest's entry registers on plain enables.
Threads were pinned at 8 for the partition's stages up to routing, and at 10
after that; experiments on the top ran on 6 threads in a scratch build of the
same scripts with the first partition layout.

Partition drop
--------------

The first layout's sign-off read::

    OPEN  ir           1 of 2 items passed, 1008 s
        fail drop/VDD: 1.2146 % (at most 1), 8.5 mV at clkbuf_regs_0_clk (70.254, 60.75)

The 81 cells below 0.696 V all sat on the VDD rail at y = 60.75 um, 1.5 um
below the index memories. The macro grid's halo of 2.0 um had removed that
rail's vias to the M5 straps from x = 63.9 to 84.7 um, so the clock root
buffer in the middle drew its current 9 um along a 18 nm M1 and M2 rail. The
halo is now 0.9 um, inside the placement halo (2.16 um east-west, 1.08 um
north-south), so every rail that feeds a cell keeps its vias. The hold margin
on global routes went from 15 to 25 ps at the same time, since the first
layout signed off at +2.6 ps.

Partition route 3
-----------------

Detailed routing ended with 0 markers after 44 minutes (7 passes). The
routing stage read +212.8 ps setup at SS and +16.3 ps hold at FF
(extracted). The final stage then found 33 slew violations on the extracted
wires (up to 350.6 ps against the 320 ps limit, on high-fanout data nets such
as the one into ``_15952_/B``) and repaired them with 10 buffers on 8 nets,
which the router could not close:

.. list-table::
   :header-rows: 1

   * - final stage
     - cells free in legalization
     - fillers
     - result
   * - as in the first layout
     - all
     - placed anew
     - 1,277, then 267 markers; ``DRT-1231`` on ``load_lane_q[2]_reg/SE`` and
       ``g_lane[4].u_lane.position_q[3]_reg/D`` (no access point)
   * - wires of those pins' instances destroyed, routed again
     - all
     - placed anew
     - 267 markers after 20 passes (232 M1 and M2 spacing between clock nets
       and supply shapes, 13 shorts)
   * - unchanged cells held in place
     - new and resized only
     - placed anew
     - 716, then 241 markers, ``DRT-1231`` again; stopped
   * - unchanged cells held, old fillers and decaps put back
     - new and resized only
     - 49,335 of 49,346 put back
     - 716 markers after the first pass; stopped

So the markers do not come from the fillers: the 10 new buffers stand under
wires that were finished, and the router's repair of them spreads. The grid
change was set back (f268130), and the top was built on the first partition
layout. The partition with the denser grid is being rebuilt in a scratch
build, with a 15% slew and capacitance margin on its repair on global routes
so that extraction stays within the limits and the final stage needs no
repair.

Partition route 4: slew margin
------------------------------

Run cluster-route-4 was built in the scratch build on 4 threads, with the
0.9 um halo, the 25 ps hold margin and a 15% slew and capacitance margin on
the repair on global routes. Detailed routing came down 8,157, 1,250, 940,
15, 1, 1 and 0 markers in seven passes (93 minutes on 4 threads), and the
final stage found no slew or capacitance violation on the extracted wires,
so it routed nothing again:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - slow
     - +204.7
     - +49.6
   * - fast
     - +442.8
     - +13.6
   * - typical
     - +392.2
     - +32.2

The registers' clock latency at SS is 205.9 to 251.0 ps (mean 234.1 ps).
``signoff run --only ir`` on it read a static drop of 0.81% on VDD and 0.56%
on VSS, under the partition's 1.0% share. The build was then taken as the
partition's layout (its scripts are those of this commit; the LEF is the
same byte for byte as the first layout's, the timing views differ), while
top-route-3, already routed on the first layout's views, went on.

Top: west end of the band
-------------------------

Top route 2 (7d6f686) overflowed at x = 90 to 100 um, y = 0 to 36 um, where
the fenced S0 register and bank mux piled against the fence's east edge at
the partition's west edge (up to 52% cell area in 10 x 9 um bins, against 2
to 19% in the band further west). The fence now reaches 30 um under
``u_cluster0``, short of its pin window at 136.6 um, and the sequencer's
node-store load data joins it (the worst routed path of top route 2, -132.7
ps, ran from the ingest's read pointer to that register across the strip).
In the scratch build the clock-tree database then routed globally in 91 s
with no overflow::

    Total          9468414       1426058           15.06%             0 /  0 /  0

Top: scan ports at the west end
-------------------------------

At global route the worst setup path was ``leaf_base[5]_reg`` to
``scan_out[19]``, -88.1 ps: the placement's stitch gives each chain a strip
from west to east, but the top's four clk chains have their ports at the
west end, 620 um from the eastern strip. The top's clock-tree stage now
deals those flops again by height into chains that run east and back west.

Top: clock tree
---------------

With the RTL change the entry registers no longer sit behind clock gates,
but their leaves stayed late. The tree builder splits the strip into halves
and quarters that ignore the partitions; the entry registers at x = 30 um,
y = 225 um hung on a level-5 buffer legalized into the band at (228, 34.6)
um, behind two wire buffers of its own repair. At FF such a leaf came about
100 ps after the registers' mean and at SS up to 77 ps before it, so hold
buffers on the ingest inputs (up to seven in a row) broke setup there.

Tried in the scratch build, at the clock-tree stage (setup at SS, hold at
FF, after repair):

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - hold WNS (ps)
     - result
   * - as before
     - -39.0
     - -44.4
     - entry registers 100 ps late at SS
   * - late leaves moved up their branch (150 um reach), early ones delayed
     - -33.1
     - -92.4
     - a moved leaf hung on a long wire: late at FF, early at SS
   * - own branch for the clock pins west of the first partition
     - not reached
     - not reached
     - the tree builder inserted 593 delay buffers to balance it; dropped
   * - early leaves delayed only (kept)
     - -36.3
     - -33.5
     - 147 leaves and gates delayed; entry registers still late at FF

With repair on global routes the kept tree read -51.2 ps setup (SS, TNS
-556.8 ps) and -25.4 ps hold (FF); its first detailed-route pass stood at
8,510 markers at 80% after 29 minutes, when the scratch run was stopped to
free the machine. The west block's tree is open.

Top route 3
-----------

Run top-route-3, commit 9d48c23 (scripts of 1910262 with the final stage of
9d48c23), the first partition layout, 10 threads. Placement and clock tree
came out as in the scratch build: -36.3 ps setup at SS (TNS -782.7 ps) and
-33.5 ps hold at FF after the tree, 147 leaves and gates delayed, the
partitions' pins 3.6 ps late against the registers' mean plus the
partition's insertion delay. The memories' feeds came 2.9 (accumulator
scores), -27.4 and -40.0 (bank 0) and +39.5 and +31.1 ps (bank 1) against
the registers' mean at SS, where -40 was wanted: no ungated net near the
upper feature buffers arrives early enough.

Global routing ended without overflow after 5 extra rounds (M2 24.5% used,
the busiest layer). Repair on global routes then fixed 304 slew violations
with 445 buffers, took setup from 103 failing endpoints to -23.0 ps (SS,
TNS -78.8 ps), and stopped hold repair with RSZ-0064 after 24 buffers::

    final |  0 |  24 |  0 |  +0.1% | -38.571 | -1378.787 | u_ingest.entry_data[453]_reg/D
    route: slow after repair on global routes, setup wns -23.0 ps, tns -78.8 ps, hold wns 18.2 ps
    route: fast after repair on global routes, setup wns 87.4 ps, tns 0.0 ps, hold wns -37.6 ps

The hold misses are the ingest's entry registers of the late west branch
(their wire-heavy leaves), where hold buffers cost setup at SS.

Detailed routing came down 12,462, 4,059, 2,873, 1,046, 517, 299, 260,
242, 219, 172, 107, 48 and 28 markers in its 13 passes (8,804 s for the
stage on 10 threads) and stopped at the limit of 12 optimization passes with
28 left (15 end-of-line keep-out, 5 metal spacing, 4 end-of-line spacing, 3
shorts, 1 cut spacing). Extracted, the routed top reads::

    slow  setup wns   -53.7 ps  tns   -1706.4 ps  hold wns    11.2 ps
    fast  setup wns   105.4 ps  tns       0.0 ps  hold wns   -18.5 ps

The worst setup paths run from the ingest's read pointer into the write
port of ``u_feature_buffer.u_bank0_high.u_macro`` (-53.7 ps) and from the
``in_data`` pins into the entry registers (-35.5 ps and less, behind hold
buffers); the worst hold path is ``in_data[197]`` into
``u_ingest.entry_data[453]_reg`` (-18.5 ps at FF). All sit on the west
block's late clock leaves.

The final stage found 110 slew violations on the extracted wires despite
the 15% margin, held 26,874 cells in place, routed 16 nets again, put back
166,674 of 166,695 fillers and decaps, and started detailed routing again.
Its passes came down 1,246, 345, 261, 73 and 62 markers in 76 minutes on 10
threads, about 10 minutes a pass at the end, and it was still running when
this record was last written. The stage fails if any marker is left after 20
passes, so the top still has no final database, GDS or sign-off run.
