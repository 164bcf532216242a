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

Top route 1: the west end of the band
-------------------------------------

At 725 um the top's clock tree came out at -27.4 ps setup (SS) and +7.5 ps
hold (FF) after repair, and global routing did not converge. A separate
global route with three rounds showed where::

    Total          8055519       1498567           18.60%            15 / 14 / 2376

with the overflow in the 50 um bins at x = 0 to 100 um and y = 0 to 60 um,
where the ingest registers, the feature buffers' east-facing pins, S0 and
the start of the broadcast trunk share the band's west end. The strip was
widened to 765 um and the west block to 95 um. The same three rounds then
left 310 overflows, and the flow's ten rounds left 306, on M2 and M4 at the
corner of the band and ``u_cluster0``, which the top's route script leaves to
the detailed router.

Top clock tree
--------------

Three further faults were found on the way and fixed in
``flow/scripts/cts_top.tcl``:

* The delay chain meant for the registers was put ahead of only one of the
  two roots that the tree builder leaves on the port (the one for clock
  gates and memories), which made every gated group late. The chain now
  moves both roots.
* Buffers that hold repair puts at the ``in_data`` pins stand behind the
  feature buffers' column and could not be legalized within the default
  reach (``DPL-0036``). Legalization now retries with a 100 um reach.
* The memories were first hung on the earliest leaf net near them, which at
  the west end was a leaf behind the ingest's clock gate. The zero-delay
  simulation of the netlist (``checks/gatesim/run.sh latency``) then got 63
  of 64 scores wrong, while the placed netlist got all 64 right. Each memory
  now has a BUFx12 fed from an ungated net of the register tree, and the
  same simulation passes.

After repair the tree reads -72.9 ps setup at SS (TNS -688.8 ps) and -67.9
ps hold at FF. Setup is short on ``in_data`` into the ingest's entry
registers, and hold repair stopped at 373 buffers with 1,491 endpoints
found::

        0 |       0 |       0 |            0 |    +0.0% | -125.473 | -72558.484 | u_ingest.entry_data[197]_reg/D
    final |       0 |     373 |            0 |    +0.2% | -68.791 | -12892.224 | u_ingest.entry_tag[4]_reg/SI

The entry registers sit behind their clock gates, on a subtree whose delay
is mostly wire. At FF their clock comes about 125 ps after the registers'
mean, and at SS about 46 ps before it, because the rest of the tree is
mostly cells and slows more. With ``in_data`` allowed a minimum input delay
of 0 and a maximum of 650 ps, the hold padding needed at FF no longer fits
the setup window at SS. The fix is to load the entry registers through
plain enables on the ungated tree, or to balance the gated subtree at both
corners; neither is made in this run.

The partitions' pins came within 0.6 ps of each other, 255 ps ahead of the
mean of the top's registers at SS against their own insertion delay of
233.7 ps. The spread of the top's registers is 486.8 to 783.4 ps at SS
(placement parasitics), far above a balanced tree.

Top route 2
-----------

Global routing ended after ten rounds with 306 gcell overflows (M2 147, M4
82). The detailed router's first pass left 11,165 markers and took about 30
minutes on 10 threads, and each following pass about as long, so the routed
top, its GDS and its first sign-off run were not reached in this session.
The flat timing, the final-netlist simulations and the top's drop analysis
wait for it.

The detailed route ended after 13 passes (7,154 s) with 149 markers, most
at x = 100 to 150 um and y = 30 to 60 um, the corner of the band below
``u_cluster0``. Extracted, the routed top reads -132.7 ps setup at SS (TNS
-5,843.2 ps) and -77.8 ps hold at FF. Its final stage, GDS and sign-off run
were not reached in this session.
