Fifth layout
============

The fifth pass rebuilt the top from its clock tree on the power grid with
legal M7 straps (0.544 um on a 5.4 um pitch), with the port budgets of the
flow counted as sign-off counts them. The partition was not rebuilt: no
script that it uses changed. The top did not reach a clean route: detailed
routing stalled on one spot beside the first feature buffer, and the ECO
stage was stopped. Nothing of this pass is signed off.

Top route 6 (stopped with the session)
--------------------------------------

Run top-route-6 (822a12c, 12 threads) ended with the session that started
it: its detailed routing stood at 208 markers after 15 passes, and no routed
database was written. Its markers lay where top-route-7's lie (below).

Port budgets in the flow
------------------------

Sign-off counts port budgets from the mean clock arrival over every register
of the flat layout, and the flow from the register nearest the mean that the
SDC helper picks when the SDC is read. Two differences were found on
top-route-6's clock-tree database (a scratch session, placement-estimated
wires):

* The flow read the SDC before any wire was estimated, and the register
  chosen then arrived 29.3 ps after the mean once wires were estimated
  (611.4 ps against 582.0 ps at SS). The routing stage now reads the SDC
  after the first global route and its estimate, and the ECO stage after
  reading the routed SPEF.
* The flow's mean leaves out the partitions' registers, which arrive later
  than the top's. flow/scripts/flat_mean.tcl, sourced before the SDC in the
  top's clock-tree, routing, ECO and final stages, counts them in: each
  partition adds as many registers as its clock report lists (1,199), at
  the arrival at its ``clk`` pin plus its mean register latency (234.1 ps
  at SS, 140.3 ps at FF). On top-route-7 the flat mean came 13.5 ps (SS)
  and 9.2 ps (FF) after the top's own mean at the clock tree, and 5.7 ps
  and 2.9 ps after it on global routes.

With both, the routing stage's extracted setup at SS and a sign-off run's
setup at SS on the same layout agree: -83.4 ps each (top-route-7, below).
On top-route-5 they had differed by 13.7 ps.

Top route 7
-----------

Run top-route-7 (d29a8c0, 14 threads, from the clock tree of top-route-6's
placement).

Clock tree::

    slow  setup wns   -34.4 ps  tns    -208.2 ps  hold wns    13.0 ps
    fast  setup wns   142.3 ps  tns       0.0 ps  hold wns     7.4 ps

3,148 hold buffers (top-route-6: 3,455, with the earlier reference).

Global routes: no overflow. Setup repair reached -6.4 ps at SS; hold
repair and the legalization after it (cells moved up to 25.3 um in the west
column) took it to -25.4 ps, and the new second setup round brought it to
+0.2 ps, with +3.3 ps of hold at FF (top-route-6, without that round:
-106.6 ps).

Detailed routing, markers after each of 18 passes::

    12102 4248 3283 1609 1199 1003 908 740 569 545 382 381 339 339 339 339 339 1810 758

From the twelfth pass on every marker lay in x = 43.4 to 46.6 um,
y = 44 to 57 um, beside the pins of the first feature buffer
(``u_feature_buffer.u_bank0_low``, 266 signal pins in y = 40 to 60 um),
and the count did not change for five passes. The window x = 40 to 50 um,
y = 40 to 60 um holds about 1,000 cells (125 um2 of cells in 200 um2): the
write-data multiplexers (AO21, AND2, NOR2, OAI21), hold buffers and entry
registers that the feature buffers' pins pull there. The power grid below
M6 is the same there as in top-route-5 (compared shape by shape), which
ended with 4 markers after 18 passes: the spot is marginal, and the new
grid did not make it so. runs/fie_engine_hotspot.png shows the window
x = 30 to 60 um, y = 36 to 66 um of the routed database
(flow/explore/hotspot_image.tcl; the markers are not drawn).

Extracted (route stage)::

    slow  setup wns   -83.4 ps  tns   -4401.0 ps  hold wns   -16.0 ps
    fast  setup wns   144.1 ps  tns       0.0 ps  hold wns   -14.4 ps

The worst path, ``u_ingest.read_pointer_reg`` to ``wd_in[218]`` of the
first feature buffer, loses its time on the detoured wires of that spot: an
OAI21x1 at 131.9 ps of slew into a hold buffer at 181.4 ps.

Sign-off checks on top-route-7
------------------------------

A scratch final stage (flow/scripts/finish_top.tcl on top-route-7's routed
database, ECO stage left out) and ``signoff run --only ir,drc,slack`` on it
(a copy of the configuration with that database's paths, uncommitted).
This is no sign-off run:

* ir: pass, 1.44% on VDD and 1.68% on VSS (limit 2%). The estimate had
  given 1.43% and 1.51% (fourth layout).
* slack: fail, -83.4 ps setup at SS (the path above, 149 endpoints) and
  -17.4 ps hold at FF (``in_valid`` to ``u_ingest.arrival_valid_reg``,
  61 endpoints), -23.2 ps at SS.
* drc: fail on 7 of 10 items in the 370 windows sampled (3,459 s), every
  marker in x = 44.3 to 46.7 um, y = 44 to 57 um, the router's spot
  (M4.S.2 54, M5.S.2 16, M4.S.1 6, V4 6, M4.AUX.3 4, V5 2 and others).
  No M7.W.2 marker: the grid's M7 straps are now legal.

ECO stage (top-eco-3, stopped)
------------------------------

The ECO stage on top-route-7 (5e2dad7) first repaired on the extracted
wires: 65 cells resized, setup +5.2 ps at SS, 83 hold buffers. It then
padded the 1,244 cells within 3 um of the routing stage's 758 markers and
took the wires of the 1,722 nets that had moved or that the markers named.
Its incremental global route had not ended after two hours on one thread,
and it was stopped. The padding step is taken out again (b5e5c14).

Scratch placements (not kept)
-----------------------------

Two scratch runs tried to thin the spot by placement, judged on the clock-
tree database:

* the clock-tree stage's padding over the first 60 um of the west column
  (40 um in the flow): 120 um2 of cells in the window (125 before); after
  repair on global routes +1.5 ps at SS and +8.2 ps hold at FF;
* two sites of padding on every fenced cell in timing-driven global
  placement: 121 um2 in the window, and -54.5 ps at SS after the tree.

Neither thins the spot: the cells follow the pins. The next step is the
floorplan: a wider fan-out channel beside the feature buffers, or their
pins spread over more height.
