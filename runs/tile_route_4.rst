======================================================================
Tile back end 4: the stitched tile routed again from a clean build
======================================================================

Run on 2026-12-23 with ``make tile-route FLOW_THREADS=9`` on the stitched tile rebuilt from a clean
build directory (RTL of 6049238: the tile's RTL is unchanged by 935ad20), with the route script of
711741b (reroute rounds from ``flow/reroute.tcl``, the database written before them, clock nets
rerouted without the tree's rule). Synthesis to the clock tree ran at 8 threads; the clock tree
came out as in tile back end 2 (48,294 cells, SLVT 7.1%, setup 0.0 ps, hold +5.8 ps, register
arrival 285.7 to 353.3 ps at SS).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route and repair
     - 0 global cells over capacity; setup -34.8 ps before repair, 0.0 ps after; hold +5.4 ps
       (as in tile back ends 2 and 3)
   * - detailed route
     - 17,913 violations after iteration 0 (20.7 minutes, beside the top's clock tree), then
       4,892, 3,676, 518, 226, 138, 98, 28, 21, 20, 10 and 10 after iterations 1 to 11; about
       four hours to iteration 11, against 56 minutes to iteration 12 at 10 threads in tile back
       end 3 on an idle machine. At 9 threads the iterations differ from tile back end 3's
       from iteration 7 on (28 against its 10 at iteration 10).
   * - stopped
     - in iteration 12, before the reroute rounds, when the session's runs were stopped; no GDS,
       no sign-off run
