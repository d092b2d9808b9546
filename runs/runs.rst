====
Runs
====

One row for each run that reached a stage. Timing is at SS (setup, 1.0 GHz, 5% OCV, 30 ps
uncertainty) and FF (hold), with ideal clocks and placement parasitics until the clock tree exists,
so those slacks are estimates. The SRAMs have a typical-only view with a 10% derate. Hold is before
any hold repair up to the placement runs. From the clock tree on, clocks are propagated, and the
tile trial's figures are sign-off's, on extracted parasitics. Each run that decided something has a
record in this folder. ``signoff.csv`` holds the figures of the last sign-off run recorded for each
level; ``signoff run --record`` writes it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 11 10 9 8 16

   * - run (record)
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis (first_synthesis)
     - dms_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,645 (39,608 cells)
   * - first synthesis (first_synthesis)
     - dms_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,064 (104,761 cells)
   * - tile placement 1 (tile_place_1)
     - dms_tile
     - global and detailed placement
     - 0.0
     - 0
     - -0.4
     - not routed
     - not routed
     - 6,393 (65.7%)
   * - top placement 1 (top_place_1)
     - dms_top
     - global and detailed placement
     - -97.6
     - -5,261
     - -13.6
     - not routed
     - not routed
     - 17,594 (23.2%)
   * - top placement 2 (top_place_2)
     - dms_top
     - global and detailed placement
     - -190.5
     - -7,626
     - -14.8
     - not routed
     - not routed
     - 19,137 (25.2%)
   * - top placement 3 (top_place_3)
     - dms_top
     - global and detailed placement
     - -34.0
     - -132
     - -14.8
     - not routed
     - not routed
     - 19,187 (25.3%)
   * - top placement 4 (top_place_3)
     - dms_top
     - global and detailed placement
     - -128.3
     - -18,051
     - -14.8
     - not routed
     - not routed
     - 19,364 (25.5%)
   * - top placement 5 to 8 (top_place_4)
     - dms_top
     - stopped in legalization or at once
     - -212 to -648
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - top placement 9 (top_place_4)
     - dms_top
     - global and detailed placement
     - -128.7
     - -17,726
     - -14.8
     - not routed
     - not routed
     - 19,367 (25.6%)
   * - tile back end trial (tile_route_1)
     - dms_tile
     - detailed route, GDS, whole sign-off
     - -10.0
     - -19
     - -1.1
     - 0
     - 0 (router), drc passes
     - 6,880 (70.7%)
   * - stitched tile (tile_route_1)
     - dms_tile
     - global route and repair
     - -41.2
     - -383
     - +1.9
     - 0
     - routing
     - n/a
   * - top clock tree 1 to 6 (top_cts_1)
     - dms_top
     - clock tree and repair
     - -200.9
     - -79,869
     - -78.8
     - not routed
     - not routed
     - n/a
   * - top placement 11 (top_place_5)
     - dms_top
     - global and detailed placement
     - -221.6
     - -3,688
     - -28.2
     - not routed
     - not routed
     - 19,696 (23.1%)
   * - top placement 12 (top_place_5)
     - dms_top
     - global and detailed placement
     - -25.0
     - -173
     - -32.6
     - not routed
     - not routed
     - 19,592 (23.0%)
   * - stitched tile 2 (tile_route_2)
     - dms_tile
     - clock tree, global route and repair, detailed route (not converged)
     - 0.0
     - 0
     - +5.4
     - 0
     - 1 after 30 iterations
     - n/a
   * - stitched tile 3 (tile_route_3)
     - dms_tile
     - global route and repair, detailed route capped at 16 iterations, reroute rounds (not
       converged)
     - 0.0
     - 0
     - +5.4
     - 0
     - 1 at iteration 16, 3 in reroute round 2
     - n/a
   * - top clock tree 2, try A (top_cts_2)
     - dms_top
     - clock tree and legalization
     - -214.7
     - n/a
     - -240.1
     - not routed
     - not routed
     - n/a
   * - top clock tree 2, try B (top_cts_2)
     - dms_top
     - clock tree, legalization, repair_design
     - -175.6
     - -166,058
     - -230.1
     - not routed
     - not routed
     - n/a
   * - top clock tree 2, try C (top_cts_2)
     - dms_top
     - clock tree, one round of setup repair
     - -226.0
     - n/a
     - -206.3
     - not routed
     - not routed
     - n/a
   * - top clock tree 2, try D (top_cts_2)
     - dms_top
     - clock tree, gate balance, repair_design (stopped in setup repair)
     - -236.3
     - -168,295
     - -407.3
     - not routed
     - not routed
     - n/a
   * - top placement 13 (top_cts_3)
     - dms_top
     - global and detailed placement (RTL of 935ad20, clean build directory)
     - -60.4
     - -332
     - -28.5
     - not routed
     - not routed
     - 19,620 (23.0%)
   * - top clock tree 3, try E (top_cts_3)
     - dms_top
     - clock tree, gate balance, tiles, port registers, repair_design (stopped in setup repair)
     - -163.7
     - -165,707
     - -344.8
     - not routed
     - not routed
     - n/a
   * - top clock tree 3, try F (top_cts_3)
     - dms_top
     - clock tree, gate balance, tiles, port registers, setup repair (stopped in hold repair)
     - -221.3
     - -150,905
     - -237.9
     - not routed
     - not routed
     - n/a
   * - stitched tile 4 (tile_route_4)
     - dms_tile
     - global route and repair, detailed route to iteration 11 (stopped)
     - 0.0
     - 0
     - +5.4
     - 0
     - 10 at iteration 11
     - n/a
   * - top placement 14 (top_cts_4)
     - dms_top
     - global and detailed placement, scan port registers fixed at their pins
     - -41.6
     - -137
     - -25.9
     - not routed
     - not routed
     - 19,627 (23.0%)
   * - top clock tree 4, try G (top_cts_4)
     - dms_top
     - clock tree, gate balance, tiles, port registers with leaf retap, setup repair (hold repair: see record)
     - -86.2
     - -150,004
     - -207.8
     - not routed
     - not routed
     - n/a
   * - stitched tile 5 (tile_route_5)
     - dms_tile
     - global route and repair, detailed route to iteration 11 (stopped)
     - 0.0
     - 0
     - +5.4
     - 0
     - 10 at iteration 11
     - n/a
   * - top clock tree 5, try H (top_cts_5)
     - dms_top
     - clock tree, gate balance, tiles, port registers with the changed leaf retap; setup repair running when stopped
     - -633.5 (before repair)
     - n/a
     - -207.8 (before repair)
     - not routed
     - not routed
     - n/a
   * - stitched tile 6 (tile_route_6)
     - dms_tile
     - global route and repair, detailed route to iteration 12, one reroute round (stopped on 1 violation)
     - 0.0
     - 0
     - +5.4
     - 0
     - 1 after the reroute round
     - n/a
   * - top clock tree 6, try I (top_cts_6)
     - dms_top
     - clock tree without obstruction awareness, gate balance, tiles, port registers, setup and hold repair (stage finished)
     - -112.7
     - -11,641.9
     - -110.4
     - not routed
     - not routed
     - n/a
   * - top route stage on try I, scratch (top_route_2)
     - dms_top
     - global route and repair_design; stopped in setup repair (port budgets from the wrong reference register)
     - -361.0 (global route)
     - -305,945.0
     - -88.2
     - 0
     - not routed
     - n/a
   * - top clock tree 7, try J (top_route_2)
     - dms_top
     - clock tree with the SRAM clock drivers, gate balance, tiles, port registers, setup repair; stopped in hold repair
     - -121.0 (after setup repair)
     - n/a
     - -193.9 (before hold repair)
     - not routed
     - not routed
     - n/a
   * - top clock tree 8, try K (top_route_2)
     - dms_top
     - clock tree, gate balance, tiles and SRAMs, port registers, constraints read again, setup and hold repair (stage finished)
     - -141.5
     - -24,001.6
     - -86.2
     - not routed
     - not routed
     - n/a
   * - stitched tile 7 (tile_route_7)
     - dms_tile
     - global route and repair, detailed route to iteration 12, one reroute round with the cell move (stopped on 1 violation)
     - 0.0
     - 0
     - +5.4
     - 0
     - 1 after the reroute round
     - n/a
   * - stitched tile 8 (tile_route_8)
     - dms_tile
     - route stage's second step on tile 7's database: the router's last marker read again in a new session, extraction
     - -32.8
     - -140.8
     - -5.6
     - 0
     - 0 around the router's 1 marker (new session)
     - n/a
   * - top route stage on try K (top_route_3)
     - dms_top
     - global route, repair_design; stopped in setup repair
     - -417.5 (-261.3 after repair_design)
     - -341,257.4
     - -76.8
     - 0
     - not routed
     - n/a
   * - stitched tile ECO (tile_route_8)
     - dms_tile
     - ECO: swaps (setup 0.0 ps), 170 hold buffers, incremental detailed route; attempts 1 and 2 stopped on DRT-1231, attempt 3 stuck at 1,203 violations from iteration 4 to 12; stopped in its reroute round
     - 0.0 (after swaps)
     - 0
     - -5.6 (before the new buffers' route)
     - 0
     - 1,203
     - n/a
   * - stitched tile ECO 1 (tile_route_9)
     - dms_tile
     - ECO with the clock tree's non-default rules cleared before the detailed route, hold repair to +1 ps (15 buffers, 30 nets), final, views, sign-off run 1
     - 0.0 (+2.5 at sign-off)
     - 0
     - +1.0
     - 0
     - 0 in the router; sign-off: minimum-area and corner markers (no patches), 7 shapes missing from the GDS
     - 7,174 (cells, sign-off)
   * - stitched tile ECO 3 (tile_route_9)
     - dms_tile
     - ECO with extraction in its own session and swaps after it, GDS writer without the lost stubs, final, views, sign-off run 2
     - 0.0 (+2.4 at sign-off)
     - 0
     - +1.0
     - 0
     - 0; sign-off's routing, drc (36 of 112 windows) and lvs pass
     - 7,175 (cells, sign-off)
   * - stitched tile ECO 4 (tile_route_9)
     - dms_tile
     - ECO with the slew loads behind a buffer of their own (19 loads), final, views, sign-off run 3: every check but the IR drop passes
     - 0.0 (+2.4 at sign-off)
     - 0
     - +1.0
     - 0
     - 0; sign-off's routing, drc (36 of 112 windows) and lvs pass
     - 7,175 (cells, sign-off)
   * - top route stage on try K, 2 (top_route_4)
     - dms_top
     - resistance-aware global route; stopped on EST-0104 at the resizer's start
     - -28.9
     - -2,507.4
     - -68.9
     - 0
     - not routed
     - n/a
   * - top route stage on try K, 3 (top_route_4)
     - dms_top
     - the same with the tile masters swapped before the first estimate: repair_design, setup repair, hold repair running at the record
     - -28.9 (-44.0 after setup repair, 34 endpoints)
     - -2,507.4
     - -68.9 (-95.4 before hold repair, 1,719 endpoints)
     - 0
     - not routed
     - n/a
   * - stitched tile sign-off run 4 (tile_ir_1)
     - dms_tile
     - whole sign-off run with the feed points of the top's new grid (four M8 rows a rail over each tile) and the midreset bench run: SIGNOFF PASS
     - 0.0 (+2.4 at sign-off)
     - 0
     - +1.0
     - 0
     - 0; sign-off's routing, drc (36 of 112 windows) and lvs pass
     - 7,175 (cells, sign-off)
   * - top placement 15 (tile_ir_1)
     - dms_top
     - placement on the grid with M8 rows over the tiles and the routed tile's views
     - -131.1
     - -559.0
     - -24.6
     - n/a
     - not routed
     - 19,632.5 (cells)
   * - top clock tree try L (top_cts_7)
     - dms_top
     - clock tree stage on placement 15: gate balance, tiles' clock pins, port registers, setup and hold repair
     - -118.6
     - -41,342.5
     - -132.5
     - n/a
     - not routed
     - n/a (145,100 cells)
   * - top route stage on try L (top_cts_7)
     - dms_top
     - global route, 50 min 37 s; stopped in its repair
     - -41.8
     - -3,075.9
     - -107.4
     - 0
     - not routed
     - n/a
   * - top placement 16 (top_cts_8)
     - dms_top
     - placement on the RTL of c8ed717 and the tile's clock-tree views
     - -4.8
     - -9.4
     - -23.7
     - n/a
     - not routed
     - 19,644.4 (cells)
   * - top clock tree on placement 16, scratch (top_cts_8)
     - dms_top
     - clock tree stage with the tile's clock-tree views; repairs ran, stopped at its figures
     - -93.7
     - n/a
     - -108.9
     - n/a
     - not routed
     - n/a
   * - tile back end 10 (tile_route_10)
     - dms_tile
     - route stage, hold repair at 12 ps; first detailed route 28 markers; reroute round 1 resumed from the saved route with the non-default rule cleared on every net (39110e6): 0 markers
     - -40.9 (extracted)
     - -781.7
     - 2.6 (extracted)
     - 0
     - 0 after round 1
     - n/a
   * - top clock tree 9, scratch (top_cts_9)
     - dms_top
     - clock tree stage's steps after the tree on placement 16, SRAM clock targets, hold repair in passes; tile's clock-tree views
     - -98.6
     - -14,478.4
     - -25.3
     - n/a
     - not routed
     - n/a
   * - stitched tile ECO 5 and sign-off run 5 (tile_route_10)
     - dms_tile
     - ECO at the tile's 6 ps hold margin, slew buffers halfway from their drivers; final, views, sign-off run 5: SIGNOFF PASS
     - 0.0 (+3.9 at sign-off)
     - 0
     - +6.0
     - 0
     - 0; sign-off's routing, drc (36 of 112 windows) and lvs pass
     - 7,355 (cells, sign-off)
   * - top clock tree 10 on placement 16 (top_cts_10)
     - dms_top
     - clock tree stage on the routed tile's views (tile back end 10), SRAM clock targets, hold repair in passes
     - -99.3
     - -14,729.4
     - -25.3
     - n/a
     - not routed
     - n/a
   * - top placement 17 (top_cts_10)
     - dms_top
     - placement with every lane's result pin registers and their hold multiplexers beside their pins
     - 0.0
     - 0.0
     - -24.2
     - n/a
     - not routed
     - 19,725.9 (cells)
   * - top clock tree 10 on placement 17 (top_cts_10)
     - dms_top
     - clock tree stage on the routed tile's views, SRAM clock targets, hold repair in passes
     - -91.6
     - -3,624.8
     - -1.0
     - n/a
     - not routed
     - n/a
   * - top clock tree A on placement 17, scratch (top_cts_11)
     - dms_top
     - clock tree stage with small gate groups split again over 120 um and the port clock step's gate moves; the split is not kept
     - -131.6
     - -51,615.4
     - 0.4
     - n/a
     - not routed
     - n/a
   * - top clock tree 11 on placement 17 (top_cts_11)
     - dms_top
     - clock tree stage on the routed tile's views; port clock step with gate copies as one domain and late gates moved earlier (7a96655)
     - -54.1
     - -8,888.1
     - -1.0
     - n/a
     - not routed
     - n/a
   * - top route stage on clock tree 10, placement 17 (top_cts_11)
     - dms_top
     - global route's congestion iterations, in the 42nd of at most 50 after 5 h 16 min; stopped
     - n/a
     - n/a
     - n/a
     - not finished
     - not routed
     - n/a
   * - first global route pass on clock tree 11, scratch (top_cts_11)
     - dms_top
     - the route settings' global route without its congestion iterations
     - n/a
     - n/a
     - n/a
     - 90,991 (total overflow)
     - not routed
     - n/a
   * - first global route pass on placements 16 and 17, scratch (top_place_6)
     - dms_top
     - the route settings' global route without its congestion iterations, on the placed databases
     - n/a
     - n/a
     - n/a
     - 19,324 and 64,745 (total overflow)
     - not routed
     - n/a
   * - top placement 18 (top_place_6)
     - dms_top
     - placement with the queue's beat for the pins kept as one net, the multiplexer beside each pin register stopping at it, and res_sent_q beside the ready pin (91a0716)
     - 0.0
     - 0.0
     - -26.2
     - n/a
     - not routed
     - 19,597.5 (cells)
   * - first global route pass on placement 18, scratch (top_place_6)
     - dms_top
     - the route settings' global route without its congestion iterations
     - n/a
     - n/a
     - n/a
     - 23,688 (total overflow)
     - not routed
     - n/a
   * - top clock tree 12 on placement 18 (top_cts_12)
     - dms_top
     - clock tree stage on the routed tile's views; lane 0's request gate copy behind eight of the gate balance's buffers
     - -203.9
     - -101,334.5
     - -4.2
     - n/a
     - not routed
     - n/a
   * - top clock tree 13 on placement 18 (top_cts_12)
     - dms_top
     - gate balance with a floor of 18 ps a buffer and trim rounds; stopped in its last legalization (DPL-0033, resized fixed cells)
     - -63.4 (before the stop)
     - n/a
     - -16.9 (before the stop)
     - n/a
     - not routed
     - n/a
   * - top clock tree 14 on placement 18 (top_cts_12)
     - dms_top
     - the port registers' multiplexer cells released before repair (a892bf3)
     - -63.2
     - -13,572.2
     - -16.9
     - n/a
     - not routed
     - n/a
   * - first global route pass on clock tree 14, scratch (top_cts_12)
     - dms_top
     - the route settings' global route without its congestion iterations
     - n/a
     - n/a
     - n/a
     - 34,881 (total overflow)
     - not routed
     - n/a
   * - tile back end 11, route stage with the tree's non-default rule, scratch (tile_route_11)
     - dms_tile
     - route stage of 97e0c1f at 8 threads from an empty build folder; detailed route stopped in its iteration 0 after 28 minutes
     - 0.0 (global route, after repair)
     - 0.0
     - +6.9 (global route)
     - 0
     - 12,984 at 70% of iteration 0
     - n/a
   * - tile back end 11, route stage without the rule (tile_route_11)
     - dms_tile
     - tree built with -apply_ndr none; detailed route 0 after iteration 7, the same at 8, 6 and 4 threads
     - -14.2 (extracted)
     - -114.9
     - +1.9 (extracted)
     - 0
     - 0
     - n/a
   * - tile ECO on back end 11, new cells' nets only, scratch (tile_route_11)
     - dms_tile
     - ECO of 97e0c1f (6 threads): 30 new or changed cells, their 60 nets routed again; reroute round 2 stopped
     - n/a
     - n/a
     - +2.9 (before repair)
     - 0
     - 170 after reroute round 1
     - n/a
   * - tile ECO on back end 11, whole route, first version (tile_route_11)
     - dms_tile
     - whole tile routed again after repair, no slew margin: 0 after iteration 5; final, sign-off run (not recorded): fail electrical, 34 pins over the slew limit on one net
     - 0.0 (after swaps; -17.4 extracted before them)
     - 0
     - +5.9
     - 0
     - 0
     - n/a
   * - tile ECO on back end 11, clean checkout of 0eba79a, and sign-off run 6 (tile_route_11)
     - dms_tile
     - slew margin of 15%, two repair passes, each routed whole to 0; final; sign-off run 6: SIGNOFF FAIL, drc and lvs (gds/wires, one M2 stub missing from the GDS)
     - 0.0
     - 0
     - +5.5 (under the tile's 6 ps)
     - 0
     - 0; gds/wires fails in drc and lvs
     - n/a
   * - tile ECO on back end 11, hold repair aimed at 9 ps, scratch (tile_route_12)
     - dms_tile
     - whole-tile ECO, two passes routed to 0; setup left under 0 at disp_data_q_reg[39]
     - -1.5
     - -1.5
     - +7.4
     - 0
     - 0
     - n/a
   * - tile back end 12: ECO with hold repair aimed at 12 ps, final, sign-off run 7 (tile_route_12)
     - dms_tile
     - from a clean checkout (route stage of back end 11); two repair passes routed to 0; GDS writer keeps a stub that begins its own path; sign-off run 7: SIGNOFF PASS
     - 0.0 (+4.3 at sign-off)
     - 0
     - +8.9
     - 0
     - 0; sign-off's routing, drc (36 of 112 windows) and lvs pass
     - 7,417 (cells, sign-off)
