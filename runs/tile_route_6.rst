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
       51, 18, 8, 2, 2, 2, 2, 1 and 1 violations over the round's iterations (the router's first
       iteration again over the whole tile), about 1 hour 25 minutes; the one left is the same
       short at the same place (``route_drc.rpt``)
   * - end
     - the stage stops on the violation (``detailed route leaves 1 violations``) and wrote
       ``dms_tile.drc.odb``; antenna check: 0 nets in violation; no stamp, no extraction

The round's first iterations cost about as much as the main run's last ones (12 minutes for its
iteration 1, 6 for iteration 4), so a round on two nets adds about an hour. Rerouting the two nets
brought the short back at the same 46 x 18 nm spot on M2, so it is not a matter of iterations: the
pin access at that spot has not been read yet (the next step, on ``dms_tile.drc.odb``).
