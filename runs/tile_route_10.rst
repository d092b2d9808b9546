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

The detailed router's violations after its iterations 0 to 12 (the ``Number of violations``
lines of the log, 9 to 26 minutes each at 8 threads, the machine shared with the top's placement
and a scratch clock tree)::

  20,325, 6,264, 5,036, 1,119, 743, 568, 389, 225, 177, 158, 67, 34 and 28

The stage wrote ``route.txt``'s ``detailed route: 28 violations`` and saved the database
(``dms_tile.drc.odb``). The 28 markers (``route_drc.rpt``) all lie in one area of 27 by 12 um
(x 90 to 117 um, y 13 to 25 um) among the result entries: 12 metal spacing, 11 shorts (five of
them against the M3 and M4 supply straps at x = 90.4 and 111.7 um), 4 end-of-line and one cut
spacing marker; 13 of them name a clock root net of a result entry's corner gate
(``clknet_0_u_results.g_entry[...].corner_clk``), which carries the tree's double spacing.

Reroute rounds
--------------

The one reroute round of the stage's settings then moved the 30 cells with a pin within 0.1 um of
a marker (up to 9.2 um, off their nets' guides) and routed their 110 nets again, with the router's
first iteration over the whole tile: 1,921, 677, 580, 428, 308 and 248 violations after its
iterations 0 to 5 (10 to 17 minutes each). The run was stopped there, and the route stage's
rounds were taken up again from the saved database (f9fb0ad, ``FLOW_RESUME=detailed``):

- Routing again the 296 nets with a guide over a marker, moving no cell: the router stopped two
  minutes into its first iteration with ``DRT-1231`` (no access point for
  ``u_results.g_entry[6].g_corner[1].position_q_reg[41]/SE``), a net that the round had not
  touched. With that net's wire destroyed too it began at 3,736 violations, was at 1,137 after
  iteration 1, and stopped in iteration 2 on ``base_s04_q_reg[22]/SI``; the third attempt began
  at 4,763. It was stopped there.
- Routing again only the 26 nets that the markers name (round 1 of f9fb0ad; round 2, if needed,
  moves the cells as before): the same two ``DRT-1231`` stops came in the same order, at the
  same points, so the route from a read database meets them deterministically. The third
  attempt (both nets' wires destroyed too) ran to its end::

    1,557, 1,068, 1,047, 579, 526, 526, 526, 526, 526, 526, 526, 526 and 526

  (iterations 0 to 12). Of the 526 markers left, 503 are metal spacing markers on M1 (221) and M2
  (279), 291 of them against the VDD and VSS rails, and most name the result entries' gated clock
  nets: 139 between a rail and a corner gate's clock root net
  (``clknet_0_u_results.g_entry[...].g_corner[...].corner_clk``), 56 on such a net alone, 39
  between a rail and the gate's output net. The markers spread over x 5.7 to 147.7 um, most of them
  between x 90 and 120 um. Round 2 then moved 553 cells and routed 1,279 nets again; its first
  iteration ended at 15,561 violations, and it was stopped there.

Routing only the marked nets again, in a session that read the route from disk, made the area
worse rather than better: the 28 markers of the stage's own session became 526 that nine
iterations left as they were, on the very clock nets that the round had routed again without
their non-default rule. Neither kind of round finished this tile. The route stage, its ECO at
6 ps, the final stage and sign-off have not run to their end on it; ``build/dms_tile/route``
keeps the first detailed route's database and report.

