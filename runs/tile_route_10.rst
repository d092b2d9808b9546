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
iterations left as they were, on the clock nets that kept the tree's non-default rule. The ECO
had met the same markers on wires read back with the rule (``flow/eco.tcl``), and clears it on
every net before its detailed route.

Rounds with the rule cleared on every net
-----------------------------------------

With 39110e6 the rounds clear the rule on every net, as the ECO does, and round 1 routes the
nets that the markers name. The route stage was taken up again from the saved database
(``FLOW_RESUME=detailed``, 8 threads; ``build/dms_tile/route/route.txt``)::

  rounds from the first detailed route's report: 28 violations
  reroute round 1: 26 nets: ...
  detailed route attempt 1 stopped: no access point for u_results.g_entry[6].g_corner[1].position_q_reg[41]/SE; its net net3062 loses its wire
  reroute round 1: 26 nets: ...
  detailed route after reroute round 1: 0 violations
  antenna: 0 nets in violation
  detailed route, extracted: setup WNS -40.9 ps, TNS -781.7 ps at SS, hold worst slack 2.6 ps, TNS 0.0 ps at FF

The second attempt's iterations 0 to 5 read 435, 13, 3, 2, 2 and 0 violations, six minutes each
for the first two and under a minute for the rest; the stop on the second pin of the earlier
attempts (``base_s04_q_reg[22]/SI``) did not come. The whole resumed session took 27 minutes. The
stage's stamp was written by hand for the inputs of 39110e6, since the make target deletes the
saved database that the resumed session reads.


ECO
---

``make tile-eco FLOW_THREADS=8`` on the routed database, the ECO aiming at the tile's own 6 ps of
hold at FF. Its first two attempts changed ``flow/eco.tcl``:

- The first stopped on ``slew violation on ret_data_q_reg[178]/QN, which is not a load pin``: the
  slew check also names driver pins. A driver over its limit now puts every load of its net
  behind the new buffer.
- The second ran to its end with setup at -39.8 ps (TNS -76.8 ps): the slew buffers, put at the
  centre of their loads, sat at the one register of long input wires, and the buffer in front of
  ``disp_data_q_reg[59]`` took 175.6 ps behind 35.2 fF of that wire (``eco_setup.rpt`` of that
  attempt). The buffers now go halfway between the driver and the loads' centre.

The third (``build/dms_tile/eco/eco.txt``)::

  routed: setup WNS -40.9 ps, TNS -784.6 ps at SS, hold worst slack 2.6 ps, TNS 0.0 ps at FF
  setup round 1, 374 cells faster: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 2.6 ps, TNS 0.0 ps at FF
  hold round 1, 0 cells slower: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 2.6 ps, TNS 0.0 ps at FF
  pins over their slew limit: 41, on 9 nets
  repair with new cells: 32 cells added or changed, 63 nets routed again
  detailed route: 0 violations
  after repair with new cells, extracted: setup WNS -42.1 ps, TNS -44.4 ps at SS, hold worst slack 6.0 ps, TNS 0.0 ps at FF
  pins over their slew limit, extracted: 0
  extracted, setup round 1, 7 cells faster: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 6.0 ps, TNS 0.0 ps at FF
  eco: 381 swaps, SLVT 3578 of 51214 cells, 7.0%
  after the ECO: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 6.0 ps, TNS 0.0 ps at FF

The ECO met its 6 ps hold target at FF with setup met at SS, in about 30 minutes at 8 threads.
The final stage (fill, GDS; 87,489 filler cells, 139,869 instances) and the hand-off views (one
run for each corner) followed with no change.

Sign-off run 5
--------------

``signoff run signoff/dms_tile.toml -j 4 --record --out build/signoff/dms_tile`` on the final
database (signoff 1.6d, 36 minutes, the machine shared with the top's clock tree and placement)::

  SIGNOFF PASS dms_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures of the run (``runs/signoff.csv`` and the run's report):

- setup +3.9 ps at SS (``disp_data_q_reg[40]`` to ``pos_diff2_s04_q_reg[61]``), hold +6.0 ps at
  FF (``pos_diff2_s13_q_reg[7]`` to a result entry's scan input), +10.7 ps at SS, both modes;
- 50,987 signal nets routed, none open or above M5, 0 routing violations; drc on 36 of the 112
  windows, lvs (traced, the kit has no deck), grid and placement pass;
- static IR drop 0.80% on VDD and 0.88% on VSS against 1%; power 20.2 mW on the workload at TT;
- mutants 30 of 30 and 19 of 20 in control (survivor 98, as before); coverage 100% of 317 lines
  and 76 branches.

``scripts/check_targets.tcl`` on the final database: SLVT 3,578 of 51,214 cells (7.0%), cells
7,389.2 um2 over a core of 9,745.2 um2 (75.8%), 2,234 registers at 0.00 um from their slots, every
signal net routed with M5 the highest layer: ``TARGETS PASS (dms_tile): 4 passed``.

The tile's hold at FF is now +6.0 ps at sign-off, the margin that ``flow/settings/dms_tile.tcl``
gives it for flat timing inside the top. Flat timing of the top has not run on routed databases.
