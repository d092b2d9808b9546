=======================================================
Tile back end 10: the stitched tile on the hold margin
=======================================================

``make tile-route FLOW_THREADS=8`` from synthesis on dd44524 (the tile's RTL as in tile back
end 9): the route stage's hold repair at global route aims at 12 ps (``route_hold_margin``), and
the ECO, which follows, at the tile's own 6 ps (``flow/eco.tcl``). Timing is at SS for setup and
FF for hold.

Synthesis to the clock tree took about 15 minutes::

  placement: cells 39868 (without taps), 65.6% of the core outside macros, setup 0.0 ps, hold -0.4 ps
  clock tree: cells 48294 (without taps), SLVT 7.1%, setup 0.0 ps, hold +5.8 ps
  clk at SS: register arrival 285.7 to 353.3 ps, mean 316.9 ps, skew 67.7 ps
  clk at FF: register arrival 162.7 to 205.4 ps, mean 182.6 ps, skew 42.7 ps

Route stage
-----------

``build/dms_tile/route/route.txt``::

  global route: 0 global cells over capacity
  global route: setup WNS -34.8 ps, TNS -3703.9 ps at SS, hold worst slack -5.4 ps, TNS -28.0 ps at FF
  global route after repair: 0 global cells over capacity
  after repair: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 6.9 ps, TNS 0.0 ps at FF

Hold repair at 12 ps found 3,030 endpoints and inserted 1,604 hold buffers (tile back end 8, at
the 6 ps margin: 257 endpoints left below 5 ps after extraction). It left the worst endpoint at
6.9 ps, not 12 ps.

The detailed router's violations after its iterations 0 to 12 (about 15 to 20 minutes each at 8
threads, the machine shared with the top's placement and a scratch clock tree)::

  15,816, 5,768, 4,648, 1,059, 729, 568, 384, 224, 177, 155, 67, 34 and 31

against 17,913, 4,892, 3,676, 518, 226, 138, 98, 28, 21, 20, 10 and 10 in tile back ends 4 to 6.
The one reroute round (``flow/reroute.tcl``) then started on 110 nets, 27 of them clock nets of
the result entries, with the router's first iteration over the whole tile again (1,616 violations
at 90% of it).

The round's iterations went 1,845, 669, 558, 426, 308 and 233 violations (iterations 0 to 5, 10
to 15 minutes each), so the round, which reroutes the whole tile from the router's first
iteration, costs about as much as the stage's own last iterations and ends near where they did.
The stage was still in the round at the record; the ECO at 6 ps, the final stage and sign-off have
not run on this tile.
