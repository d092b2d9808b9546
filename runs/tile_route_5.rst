=================================================================
Tile back end 5: the stitched tile's route at 10 threads, stopped
=================================================================

Run on 2026-12-24 with ``make tile-route FLOW_THREADS=10`` on the clock-tree database of tile back
end 4 (the same build directory), with the route script of 711741b (16 iterations, then up to
three reroute rounds), beside the top's placement (5 threads) and clock tree (4 threads).

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route and repair
     - 0 global cells over capacity; setup -34.8 ps before repair, 0.0 ps after; hold +5.4 ps
       (as in tile back ends 2 to 4)
   * - detailed route
     - 17,913, 4,892, 3,676, 518, 226, 138, 98, 28 and 21 violations after iterations 0 to 8,
       the sequence of tile back end 4 (9 threads) to this point, then 20, 10 and 10 after iterations
       9 to 11 (9, 6 and fewer minutes each). Iterations took 26, 34, 30, 24,
       16, 17, 17, 52 and 23 minutes (the router's own elapsed time), about four hours to
       iteration 8, against 56 minutes to iteration 12 in tile back end 3 at the same thread
       count. In iteration 7 one worker ran alone on one core for most of its 52 minutes while
       the others waited.
   * - stopped
     - in iteration 12 when the runs were stopped; no GDS, no sign-off run

Change for the next run (``flow/settings/dms_tile.route.tcl``): the router is capped at 12
iterations and gets one reroute round instead of three. Tile back end 3 kept one violation from
iteration 12 to 16, and its first round ran all 16 iterations again; at this run's iteration
times each further iteration costs 15 to 50 minutes.
