First layout
============

Both levels were taken from the placed trial netlist through clock trees,
routing, fill and GDS, and ``signoff run`` was run on each. Threads were
pinned at 8 for every layout stage.

Partition route 1: stacked node stores
--------------------------------------

The first detailed route of ``fie_cluster`` came down from 7,338 markers to
12 in four passes and then stayed there::

    [INFO DRT-0199]   Number of violations = 12.
    Viol/Layer          M2     M3     M4
    Metal Spacing        0      1      7
    violation type: Metal Spacing
        srcs: inst:u_store0.u_macro net:g_lane\[1\].u_lane.nodes\[0\]
        bbox = (34.2940, 47.9040) - (34.3300, 47.9520) on Layer M4

Six of the markers sat at the same place on six node stores: the top corner
of a store's pin edge, against a wire to the bottom pin (``rd_out[0]``, 48
nm above the macro's origin) of the store stacked right on top of it. The
floorplan had abutted the four stores of each column, so that pin could only
be reached by an M4 wire within spacing of the lower store's obstruction.
The run was stopped. The floorplan now keeps stacked memories two rows
(0.54 um) apart, which the 2.9 um of spare column height allows, and the
index memories likewise.

Partition route 2
-----------------

The second route came down 7,380, 982, 775, 21, 1, 1 and 0 markers in seven
passes, 53 minutes on 8 threads. Global route had no overflow (M3, the
busiest layer, at 34%).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - hold buffers
   * - placement (ideal clocks)
     - +325.9
     - +17.1
     -
   * - clock tree, repaired
     - +273.5
     - +9.2
     - 1,647
   * - routed and extracted
     - +197.1
     - +2.6
     - 164 more

At the typical corner setup is +422.0 ps and hold +21.8 ps. The registers'
clock latency at SS is 206.6 to 251.7 ps (mean 233.7 ps) and the memories'
144.7 to 206.1 ps (mean 182.0), which puts the memories about 50 ps ahead of
the registers. The worst clock-pin slew at the typical corner is 29.0 ps.
Hold at FF is thin: flat timing at the top reads a block's hold a few
picoseconds worse than the block alone.

The routed partition is ``runs/fie_cluster_final.png``.

Top trial: partition clocks
---------------------------

The top's clock tree was first tried in a scratch copy, on the partition's
abstract and on timing views written from its clock-tree database. Each
finding went into ``flow/scripts/cts_top.tcl``:

* The tree builder stopped with ``CTS-0065`` when asked for a tree of the
  four partition pins alone, so that tree is built by hand.
* With its root placed beside the register tree's root (x = 284 um, not in
  the middle of the strip), ``u_cluster3``'s pin was clocked 216 ps after
  ``u_cluster0``'s, and about 1,000 inputs of ``u_cluster2`` and
  ``u_cluster3`` needed hold repair. The root now stands in the middle of
  the four pins, and the four pins came within 1.5 ps of each other.
* Memory branches of two buffers, tapped by arrival alone, had up to 300 ps
  of wire between the buffers, and clocked the accumulator memory 250 ps
  late::

      u_accumulator.u_scores.u_macro/wdata_in[22] (fakeregfile_64x64)  493.32  292.52 -200.79 (VIOLATED)

  The memories now join the earliest leaf net of the register tree within
  80 um of their clock pin, and came out 13 ps early to 96 ps late against
  the registers' mean.
* After repair the trial read -25.0 ps at SS, from ``scan_in[19]`` to the
  first flop of its chain, whose SI setup check stays timed in func. The
  clk chains' ports now have the 350 ps port budget instead of half the
  period. The next path, -5.5 ps, ran from the ingest's read pointer across
  the strip into the accumulator memory's write data (a tag write). The
  accumulator now registers tag writes beside its memory.
* Hold repair inserted 3,822 buffers. The largest groups were the ingest's
  entry registers behind their clock gates (about 540 endpoints, from
  ``in_data`` with a minimum input delay of 0) and the feature buffers'
  write data.

Top channels
------------

The outline check found the channel between ``u_cluster0`` and
``u_cluster1`` at 12.096 um, over the 12 um limit, because ``place_macro``
snaps each copy to a 0.144 um grid. The floorplan now moves a copy back one
step when its channel would be too wide: all three channels are 11.952 um.
