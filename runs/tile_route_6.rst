====================================================================
Tile back end 6: the stitched tile's route capped at 12 iterations
====================================================================

Run on 2026-12-24 with ``make tile-route FLOW_THREADS=11`` on the clock-tree database of tile back
end 4 (the same build directory), with the route settings of 30a2306 (12 iterations, then one
reroute round), beside the top's clock tree (4 threads) and global route probes in scratch sessions
(4 threads). Figures are from ``build/dms_tile/route/route.txt`` and the router's log.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route and repair
     - 0 global cells over capacity; setup -34.8 ps before repair, 0.0 ps after; hold +5.4 ps
       (as in tile back ends 2 to 5)
   * - detailed route
     - 17,913, 4,892, 3,676, 518, 226, 138, 98, 28, 21, 20, 10 and 10 violations after iterations
       0 to 11, the sequence of tile back ends 4 and 5 at 9 and 10 threads, then 1 after iteration
       12 (stubborn tiles); 4 hours 2 minutes 48 seconds of the router's elapsed time in all.
       The one left is a short on M2 at (106.483, 19.818) um between net ``_07369_`` and the clock
       root net ``clknet_0_u_results.g_entry[7].g_corner[0].corner_clk``
   * - reroute round 1
     - both nets lose their wires (the clock net also its double-spacing rule) and are routed again:
       51 violations after the router's first iteration, then its further iterations over those
       markers
