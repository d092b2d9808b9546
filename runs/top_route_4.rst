=========================================================================
Top global route 4: resistance-aware global route, EST-0104 and its cause
=========================================================================

Runs of 2026-12-25 on the database of the top's clock tree try K (top_route_2), with the tile's
early views. Timing is at SS for setup and FF for hold.

Route stage on 86e92bb's settings
---------------------------------

``make top-route`` (4 threads; global routes with ``-resistance_aware -critical_nets_percentage
10``, a full route starting from the placement estimate, and the parasitics estimated again from
the global route once ``global_route -start_incremental`` had opened the incremental window)::

  global route: 0 global cells over capacity
  global route: setup WNS -28.9 ps, TNS -2507.4 ps at SS, hold worst slack -68.9 ps, TNS -6351.4 ps at FF
  [ERROR EST-0104] inconsistent parasitics state
  Error: route.tcl, 89 EST-0104

- Global route: 28 extra congestion iterations, 1 h 29 min 2 s (``GRT-0303``), 3,131,794 um of
  wire, 1,495,692 vias, 21.7% of the derated capacity (M2 26.1%, M3 27.2%, M4 20.3%, M5 19.8%,
  M6 20.6%, M7 19.1%). The figures repeat scratch probe B of top_route_3 to the 0.1 ps.
- Against the route stage without the two arguments (top_route_3): -28.9 ps against -417.5 ps of
  setup, TNS -2.5 ns against -341.3 ns; hold -68.9 ps against -76.8 ps; 2% less wire.
- The stage stopped at the resizer's start, as the probe had, though the parasitics had just been
  estimated again: the estimate after ``-start_incremental`` did not cure it.

Cause
-----

Read in OpenROAD's estimator (``IncrementalParasiticsGuard``, ``EstimateParasitics``): once an
estimate has run, the estimator's database callbacks mark the nets of any instance whose master
changes as invalid; only an incremental update (inside a repair) clears that mark, a new
``estimate_parasitics`` does not; and a repair refuses to start while any net is marked
(EST-0104). The top's global route swaps the twelve tiles to a copy of their master whose M5
obstruction has moved to the block (``flow/top_tile_masters.tcl``), and with the new settings
that swap came after the first estimate (the placement estimate before the full route). Without
the resistance-aware arguments no estimate ran before the swap, which is why top_route_3's stage
never met EST-0104. On the tile, which has no such swap, the sequence passes.

Check in a scratch session on try K's database (2 threads): the swap first, then
``estimate_parasitics -placement``, then ``repair_design``: the resizer started and finished
(169 slew violations, 17 buffers). The reversed order is what the probe and the stage above ran.

What changed
------------

``flow/settings/dms_top.route.tcl``: a full global route swaps the tile masters before its
placement estimate; the estimate after ``-start_incremental`` is taken out again. ``make
top-route`` started again on it (4 threads); its global route alone takes about 1.5 hours.

The stage on these settings (``make top-route``, 4 threads), read while it ran::

  global route: 0 global cells over capacity
  global route: setup WNS -28.9 ps, TNS -2507.4 ps at SS, hold worst slack -68.9 ps, TNS -6351.4 ps at FF

- The global route repeats the figures above to the 0.1 ps (28 iterations, 1 h 29 min).
- ``repair_design`` ran (no EST-0104): 547 slew and 5 capacitance violations, 165 cells resized,
  503 buffers in 417 nets.
- Setup repair: 257 endpoints from -28.9 ps; it ended at -44.0 ps on 34 endpoints (endpoint TNS
  -0.6 ns), 42 buffers inserted, 13 removed, 95 cells resized (89 of them threshold swaps), with
  ``RSZ-0062`` (unable to repair all setup violations). Its worst grew from -28.9 ps to -50.3 ps
  in the pass's course: the worst endpoint moved to ``lane[2].u_results.res_pin_q_reg[59]``, the
  result pin registers of top_route_3's worst path.
- Hold repair started at -95.4 ps on 1,719 endpoints (worst on a scan input of
  ``lane[0].u_cache.bank_wdata_q_reg``).
