=====================================================================
Tile back end 7: the last short of back end 6, read and routed again
=====================================================================

Work on 2026-12-24 on ``build/dms_tile/route/dms_tile.drc.odb`` of tile back end 6 (the database
that its reroute round left, with one short in ``route_drc.rpt``). The database was read in
scratch sessions (DEF written from it and read by a script), then routed again twice from it with
a resume path in ``flow/route.tcl`` that was not committed (``FLOW_RESUME=drc``: read the saved
database, skip the whole-tile detailed route, run the reroute round on the markers of the saved
report), at 11 threads. The resume path was dropped after the two runs below; what stays is the
cell move of ``flow/reroute.tcl``, which has not yet run in a whole route stage.

The spot
--------

The marker::

  violation type: Short
      srcs: net:_07369_ net:clknet_0_u_results.g_entry\[7\].g_corner\[0\].corner_clk
      bbox = (106.4830, 19.8180) - (106.5290, 19.8360) on Layer M2

Read on the database (DEF of the saved database):

- Neither named net has an M2 shape in the box. ``_07369_`` reaches pin A of the XOR cell
  ``_48604_`` (XOR2x2, at x 106.164 to 106.758 um, y 19.710 to 19.980 um) through a V1/V2 stack at
  (106.533, 19.899) um with its M2 patch at y 19.890 to 19.908 um. The clock root net has no wire
  within 4 um of the box since the round routed it again.
- The only M2 wire in the box is that of net ``net3049`` (a scan-enable net of the result entries),
  from x 106.101 to 106.857 um at y 19.827 um, over the XOR cell's pin A. ``net3044`` has a V2 at
  (106.461, 19.791) um, next to the box.

So the marker does not name the wire that lies in it, and the pin under it (pin A of ``_48604_``)
is the one thing the three nets share; routing the two named nets again (back end 6) could not
change the third net's wire.

Two rounds from the saved database
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - nets routed again
     - result
   * - resume 1
     - the two named nets and every net with a wire or via within 0.1 um of the box on M2
       (``_03836_``, ``net3044``, ``net3049``): 5 nets
     - 630, 559 violations after the round's iterations 0 and 1 (the round's first iteration over
       the whole tile, about 15 minutes); stopped in iteration 2 on
       ``[ERROR DRT-1231] Pin u_results.g_entry\[10\].g_corner\[0\].position_q_reg\[0\]/SE does not
       have access point``
   * - resume 2
     - the two named nets and the nets of the cell with a pin within 0.1 um of the box, which moved
       first: ``moved _48604_ by -0.378 um, -4.050 um`` (nearest free sites); 4 nets
     - 582 and 550 violations after iterations 0 and 1; stopped in iteration 2 on the same DRT-1231
       error at the same pin, which is on none of the four nets

In the live session of back end 6 the round's first iteration left 51 violations; from the saved
database it left 582 and 630, more than ten times as many, over the whole tile, and the router finds no access
point for a scan-enable pin of a result register that it had routed in back end 6. A round
from a database read again is therefore not a way to finish this tile; the rounds must run in the
route stage's own session.

What changed
------------

``flow/reroute.tcl``: a round now also moves each cell with a pin within 0.1 um of a marker to the
nearest free sites (its own row or the rows within 10 um, never its own sites; FIRM slot registers
and locked cells stay) and routes the nets on its signal pins again with the named nets. On this
marker it moves ``_48604_`` alone, by 4.05 um (resume 2). Whether that clears the short is known
only after the next whole route stage, which costs the tile's 4 hours of detailed routing again
before its round (tile back end 6); that did not fit in the time left before landing, so the tile
has no routed database, GDS, views or sign-off run yet.

Whole route stage with the cell move
------------------------------------

``make tile-route FLOW_THREADS=11`` on b36cb86's scripts (about 5 h 45 min): global route and
repair as in back end 6 (setup 0.0 ps, hold +5.4 ps, no overflow); detailed route 1 violation after
iteration 12; then the round::

  moved _48604_ by -0.378 um, -4.050 um
  reroute round 1: 4 nets: _07369_ clknet_0_u_results.g_entry\[7\].g_corner\[0\].corner_clk _07391_ _33200_
  detailed route after reroute round 1: 1 violations
  antenna: 0 nets in violation

The round's iterations went 62, 23, 6, 6, 1, 1, 1, 1, 1 violations. The one left is the same
short::

  violation type: Short
  	srcs: net:_07369_ net:clknet_0_u_results.g_entry\[7\].g_corner\[0\].corner_clk
  	bbox = (106.4830, 19.8180) - (106.5290, 19.8360) on Layer M2

So the XOR's pin A was not the cause: with the cell 4.05 um away the router puts the two nets
into the same M2 box again. The stage stopped without a routed database; the database after the
round is ``build/dms_tile/route/dms_tile.drc.odb``. Not yet read: what else lies in that box
after the move.
