Sixth layout
============

The sixth pass rebuilt the top from its floorplan to clear the routing spot
that top-route-7 left beside the first feature buffer
(``u_feature_buffer.u_bank0_low``). The partition was not rebuilt: no
script that it uses changed.

Cause of the spot
-----------------

On top-route-7's clock-tree database the 5 um east of the fan-out channel
(x = 39.8 to 45 um, y = 36 to 130 um) held cells over 82% of their area,
and the 10 um past them 15%; x = 65 to 95 um was empty. In 2 um columns
over the height of the feature buffers the cell area after legalization was
61%, 37% and 30% at x = 40, 42 and 44 um (a scratch run of the placement
script up to its first legalization, on top-place-8b's power grid below).

Global placement's bins are 0.75 x 0.46 um, so the wall was not its work.
Before legalization 4,520 cells (628 um2) stood over the feature buffers'
column: 717 of the west fence's registers and 3,002 gates. Global placement
holds a fenced cell inside the fence's bounding box, and the fence's band box
began at the die's west edge, so that box took in the column. Legalization
then put each of those cells on the nearest free site, the first columns
east of the channel.

Placement runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - top-place-8a
     - 372a5d9
     - a partial placement blockage (60%) over the 10 um east of the
       fan-out channel
     - placement stage failed: legalization takes the partial blockage as a
       hard one, ``[ERROR DPL-0036] Detailed placement failed.`` on 1,234
       cells. (A scratch global placement had shown the blockage halving the
       cell area there, 0.44 to 0.22 in x = 40 to 45 um.)
   * - top-place-8b
     - 5a4c903
     - 2 of every 5 rows blocked over those 10 um instead
     - placement stage failed: ``DPL-0036`` on 272 cells, all of them at
       x = 10 to 20 um, y = 75 to 145 um, over the feature buffers, more
       than the legalizer's reach (27 um) from a free site
   * - top-route-8
     - cc60a8f
     - the fence's two boxes start at the first legal site east of the
       column (x = 39.83 um), with the blocked rows kept
     - below

Scratch runs of the placement script up to its first legalization, on
top-place-8b's grid, compared a fence whose boxes start at the column's
edge (x = 34.33 um; the flow now starts them 5.5 um further east, past the
keep-out and the fan-out channel) with and without the blocked rows (cell
area after legalization; no cell stood over the column in either):

.. list-table::
   :header-rows: 1

   * - fence from the column
     - x = 40 to 50, y = 40 to 60 um
     - x = 39.8 to 45, y = 36 to 130 um
     - x = 45 to 55, y = 36 to 130 um
   * - with blocked rows
     - 26%
     - 30%
     - 26%
   * - without
     - 52%
     - 55%
     - 31%

Top route 8
-----------

Run top-route-8 (cc60a8f, 14 threads, ``make LEVEL=fie_engine gds``):
floorplan 11 s, power grid 228 s, placement 181 s, clock tree 154 s.

Placement: -6.2 ps setup at SS on ideal clocks.

Clock tree::

    slow  setup wns   -67.1 ps  tns    -976.2 ps  hold wns    10.9 ps
    fast  setup wns    23.1 ps  tns       0.0 ps  hold wns     8.5 ps

3,043 hold buffers. Cell area in the window where top-route-7's markers
lay (x = 40 to 50 um, y = 40 to 60 um): 16% (top-route-7: 71%). The worst
setup paths run from ``in_data[249]`` to ``[253]`` into the ingest's entry
registers: ``in_data[252]`` has its pin at (0, 232) um and its two loads
at (54, 106) um, but its first repair buffer stands at (166, 231) um, so
the chain is 405 um long for 180 um from pin to loads (97.7 ps on the
pin's own wire at SS). Thirteen input ports ran over 50 um longer than
their pin's distance to their loads.

Global routes: no overflow. Setup repair took -136.2 ps to -60.9 ps at
SS (14 endpoints, the same entry registers); hold repair found 2,561
endpoints at -35.4 ps (scan inputs of the broadcast registers first) and
needed 52 buffers; after the second setup round
-60.9 ps at SS and -0.6 ps hold at FF.

Detailed routing, markers after each pass::

    10721 1287 854 27 4 4 0

No marker left after the seventh pass (top-route-7: 758 after 18 passes;
top-route-5: 4). Routing stage 4,461 s in all (top-route-7: 8,916 s).

Extracted (route stage)::

    slow  setup wns   -59.4 ps  tns   -1908.9 ps  hold wns    18.4 ps
    fast  setup wns    33.6 ps  tns       0.0 ps  hold wns    -2.2 ps

The worst paths are ``in_data[251]`` into ``u_ingest.entry_data[251]_reg``
and ``[507]_reg`` (-59.4 and -58.1 ps, the long chains above), then
``u_ingest.read_pointer_reg`` into ``u_feature_buffer.u_bank1_low``
(-57.1 ps).

ECO stage (top-eco-4, not taken)
--------------------------------

The ECO stage of 5a30003 on top-route-8, as ``make gds`` ran it:

* input chains: 20 buffers of 10 ports put on the way from pin to loads
  (``in_data[236]`` to ``[254]``; flow/scripts/input_chains.tcl);
* electrical repair with 10% margins: 43 slews found, 30 buffers in 42
  nets, most of them long broadcast nets (``bcast_feat``) in the band;
* setup at SS -59.4 to -23.8 ps on the routing stage's extracted wires
  (those of the moved chains still counted as they were), 220 cells
  resized; 32 hold buffers;
* 169 nets routed again. Detailed routing stopped at 2,738 markers from
  its fourth pass on (``6058 2952 2895 2738 ...``), in the band at
  x = 300 to 620 um, most of them on the new buffers' nets (shorts and
  end-of-line spacing on M2 to M4);
* extracted: -47.1 ps setup at SS, +4.7 ps hold at FF.

The final stage then failed its placement check::

    FILLER_9_9994 (FILLER_ASAP7_75t_R) overlaps FILLER_9_9990 (DECAPx10_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Filler placement works on the rows as the stage's last legalization read
them, before the old fillers and decaps were put back, so it filled their
sites again (a scratch test on top-route-8's database: 1,382,943 fillers
added over the 153,993 put back; with a legalization that holds every cell
before it, none, and the placement check passes). Fix (d86a0e2): that
legalization, and electrical repair to the limits themselves (the routing
stage's extraction had 14 slews over the limit, the worst 612.3 ps at
``bcast_feat[291]_reg/D`` against 320 ps).

ECO stage (top-eco-5, not taken)
--------------------------------

``make LEVEL=fie_engine eco`` of d86a0e2 on top-route-8, 6 threads, 3,774 s:
the same 20 chain buffers moved; electrical repair put 11 buffers in 12
nets; setup at SS -59.4 to -23.8 ps (old wires of the moved chains still
counted), 32 hold buffers; 149 nets routed again. Detailed routing stopped
at 1,355 markers from its third pass on (``1529 1489 1355 ...``): at
x = 50 to 100 um, y = 50 to 150 um (where the moved chains and the hold
buffers of ``in_data`` run), along the band (the new buffers' nets again,
``net10977`` and ``net248xx``), and 96 on ``in_data`` wires at the west
pins. Extracted::

    slow  setup wns   -50.6 ps  tns     -69.4 ps  hold wns    18.4 ps
    fast  setup wns   101.9 ps  tns       0.0 ps  hold wns     4.8 ps

4 slews over the limit. Not taken: the routing stage's database has no
marker. Its database was lost besides: a ``make LEVEL=fie_engine image``
started while it ran found the ECO stage out of date, started a second run
of it, which removed the first's database when it ended; the second run was
stopped. The ECO stage's incremental detailed routing, which reroutes whole
nets through a full band, is the open item.

Sign-off on top-route-8
-----------------------

The final stage without the ECO stage (``make LEVEL=fie_engine ECO=0 gds``
on top-route-8), then ``signoff run signoff/fie_engine.toml -j 8``
(runs/signoff-fie_engine.txt)::

    SIGNOFF FAIL fie_engine (not signed off): 23 passed; failed: routing, drc, lvs;
    open: slack, clocks, electrical, record

routing, drc and lvs fail only on their pending rows (``nothing fails under
the pending row``), which are taken out with this record: no router marker,
no DRC marker in the 370 windows that the deck ran on (2,212 s), and LVS
clean. The open items:

* slack: -57.1 ps setup at SS on 56 endpoints, ``u_ingest.read_pointer_reg``
  into ``u_feature_buffer.u_bank1_low`` ``wd_in[71]``, then the long
  ``in_data`` chains (-50.5 ps); -7.7 ps hold at FF on 13 endpoints
  (``in_data[78]`` into ``u_ingest.entry_data[334]_reg``);
* electrical: 14 slews over 320 ps at SS, worst 612.3 ps at
  ``bcast_feat[291]_reg/D``;
* clocks: clock slew at TT 118.9 ps at ``bcast_feat[88]_reg/CLK`` (10 of
  4,905 pins over 60 ps); port skew 74.7 ps at SS at
  ``u_ingest.arrival_valid_reg`` and 54.1 ps at FF (39 of 608 port
  registers);
* record: the top is not signed off.

IR drop passes (``ir``, 2 of 2 items). The project's own checks on the same
netlists and parasitics: flat timing fails (-57.1 ps setup func SS, -2.2 ps
hold func FF; shift passes), four-state reset fails as before (listed
miss); SLVT share, outline and clocks, latency in all four placements and
scan shift through every chain pass.

runs/fie_engine_final.png is the final database of this run (without the
ECO stage); runs/fie_engine_place.png its placement.
