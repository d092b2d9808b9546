=====================================================================
Tile back end 9: the ECO routes, the tile's final stage and sign-off
=====================================================================

Work on 2026-12-25 on the stitched tile's routed database (tile_route_8: route stage with its
second step, extracted setup -32.8 ps, hold -5.6 ps). Timing is at SS for setup and FF for hold.

Why the ECO's detailed route did not converge
---------------------------------------------

The ECO of tile back end 8 ended with 1,203 markers, 834 of them naming one of the clock tree's
root and trunk nets (``clknet_0_*`` and the like) against VDD or VSS on M1 and M2. Compared with
the route stage's database, no clock cell had moved or changed, yet 152 clock nets and 270 signal
nets outside the 500 that the ECO had routed again had new wires.

Scratch sessions on the route stage's database (8 threads), ``global_route -start_incremental``
and ``-end_incremental`` with no change between them, then ``detailed_route``:

.. list-table::
   :header-rows: 1

   * - session
     - markers after the router's iteration 0
     - time of iteration 0
   * - as read from the database
     - 541 (metal spacing: 243 on M1, 298 on M2)
     - 18 min 7 s
   * - with the non-default rule of the 115 clock nets that carry one (``CTS_NDR_*``) cleared
     - 0
     - 6 min 31 s

So the markers come from the clock tree's non-default-rule nets as the router reads them back
from a database, not from the ECO's cells; each ECO started from them and its rip-up then moved
and rerouted clock nets. Their wires were drawn to the rule's wider width and spacing, which the
kit's own rules also pass.

A hold histogram at FF on the route stage's SPEF (scratch session): 8 endpoints below 0 ps, 15
below 1 ps, 34 below 2 ps, 69 below 3 ps, 256 below 5 ps. The hold misses are scan inputs of the
result registers, fed from registers whose clock arrives 40 to 60 ps earlier, behind BUFx2 hold
buffers of the slowest flavour already.

What changed
------------

93bf71e, ``flow/eco.tcl``:

- every net's non-default rule is cleared before the ECO's detailed route;
- the repair with new cells aims at +1 ps of hold (the swaps keep their 5 ps target);
- the count of cells added or changed no longer takes in the locked tap cells.

ECO 1 (``make tile-eco FLOW_THREADS=8``, 38 minutes)::

  routed: setup WNS -32.8 ps, TNS -140.8 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  setup round 1, 120 cells faster: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  hold round 1, 5 cells slower: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  hold round 2, 0 cells slower: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  repair with new cells: 15 cells added or changed, 30 nets routed again
  detailed route: 0 violations
  after repair with new cells, extracted: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 1.0 ps, TNS 0.0 ps at FF
  eco: 125 swaps, SLVT 3527 of 48738 cells, 7.2%

The incremental detailed route went 33, 8, 1, 1, 0 markers over its iterations (15 minutes).

Final stage and sign-off of ECO 1 (sign-off run 1)
--------------------------------------------------

``make tile-final`` (93,809 fillers, GDS written), ``make tile-views`` (LEF, then Liberty and SPEF
at SS, FF and TT, one corner a session), and ``signoff run signoff/dms_tile.toml -j 6 --record``
(about 34 minutes)::

  SIGNOFF FAIL dms_tile (not signed off): 19 passed; failed: gatesim, routing, ir, drc, lvs, slack, electrical, record

- slack, gatesim and record failed only on their pending rows (nothing failed under them): the
  tile's timing passes in both modes at every corner, setup +2.5 ps, hold +1.0 ps.
- routing: 15,719 M2, 920 M3 and 667 M4 minimum-area markers, 5,804 corner-spacing markers, and
  a note: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF
  before it". The ECO wrote its database after its own extraction. drc (on 36 of 112 windows):
  13,369 V1 enclosure by M2, 1,337 M2/M3 corner spacing markers, from the same loss.
- lvs and drc: ``gds/wires``: 7 shapes of the database missing from the GDS, on M2, at wire ends
  where the router left a 3 nm stub without extension after a via; the GDS writer's DEF reader
  had joined stub and segment into one path and lost the rest of the segment's extension
  ("Joining path ... because of short-edged begin or end segments" in the final stage's log,
  eight times).
- electrical: 19 load pins of one net (``net1361``, a BUFx10 with 79 loads) over the 0.32 ns slew
  limit, up to 0.341 ns at FF and 0.324 ns at TT; 0.319 ns at SS.
- ir: 3.18% static drop on VDD and 3.89% on VSS against 1%, at the tile's north edge (see below).

What changed: 88c15d4 (the ECO extracts in a session of its own, so that its database keeps the
patches; design repair when a pin's slew is over its limit; the swaps again on the extracted
parasitics), 7f79e2b (the GDS writer drops such a stub where the segment before it covers it).

ECO 2 (design repair, extraction in the same session): ``repair_design`` found 5 slew violations
on other nets and left ``net1361``; after the new cells' route it read -0.4 ps of setup. ECO 3
(88c15d4): the same repair, then 4 setup swaps on the extracted parasitics to 0.0 ps. Its final
stage first stopped in the GDS writer on a ``RECT`` (a patch, now in the DEF) that the writer did
not read yet; with patches read, 6 stubs were dropped.

Sign-off run 2 (ECO 3)::

  SIGNOFF FAIL dms_tile (not signed off): 22 passed; failed: gatesim, ir, slack, electrical, record

routing, drc (36 of 112 windows) and lvs now pass; gatesim, slack and record fail only on their
pending rows; electrical still on the same 19 pins (0.3405 ns at FF). Sign-off's figures: setup
+2.4 ps, hold +1.0 ps, 32,374 timed endpoints, 19.8 mW, 270,546 um of wire, 7,175 um2 of cells.

Why repair_design left the net: in a scratch session on ECO 3's database, the extracted timing
reads 19 pins over the limit, all loads of ``net1361``; with the parasitics estimated from the
global route (as the resizer does for every net it looks at), none. So the ECO now reads the load
pins over their limit from the extracted timing and puts them behind a buffer of their own at
their centre (``insert_buffer``; e4d312d). ECO 4::

  pins over their slew limit: 19, on 1 nets
  slew: 19 loads of net1361 behind a new BUFx4_ASAP7_75t_L at (47.91, 59.78) um
  repair with new cells: 16 cells added or changed, 32 nets routed again
  detailed route: 0 violations
  after repair with new cells, extracted: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 1.0 ps, TNS 0.0 ps at FF
  pins over their slew limit, extracted: 0
  eco: 125 swaps, SLVT 3527 of 48739 cells, 7.2%

Its detailed route went 137, 16, 3, 3, 0 markers.

Sign-off run 3 (ECO 4, ``make tile-final``, ``make tile-views``, ``signoff run
signoff/dms_tile.toml -j 8 --record``, with the pending rows of slack, gatesim and record removed
and one for ir added)::

  SIGNOFF OPEN dms_tile (not signed off): 25 passed; open: ir; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check passes but ir: electrical 13 of 13 (no pin over its slew limit), slack 30 of 30,
routing 6 of 6, drc 3 of 3 (36 of 112 windows), lvs 7 of 7, gatesim 6 of 6, mutants 2 of 2,
power 3 of 3. Figures (``runs/signoff.csv``, written by ``signoff run --record``): setup +2.4 ps,
hold +1.0 ps, 32,374 timed endpoints, 19.8 mW, 270,560 um of wire, 7,175 um2 of cells; ir 3.18% on
VDD (22.3 mV) and 3.89% on VSS (27.2 mV).

Sign-off's drc runs the kit's deck on 36 of the die's 112 windows a run. Three further draws on
the same GDS (``signoff run --only drc --seed 2``, ``3`` and ``4``, each with its own ``--out``;
partial runs, no sign-off) pass too (3 of 3 items each); how many windows the four draws share
was not read.

Static IR drop
--------------

Sign-off's ir check feeds the tile at the points of ``signoff/dms_tile.power.toml``, generated
from the top's power grid: where the top's M8 straps cross the tile's M5 stripes, three rows (y
5.8, 30.6 and 40.6 um) in the copy fed worst. The tile's own grid is M1 and M2 rails and M5
stripes, so the current of the rows above 40.6 um runs up to 23 um along the M5 stripes; the
worst drop is at y 63.45 um. The trial tile passed the ir check in tile_route_1, with the feed points of that time. The
fix needs feed rows over the tiles (denser M8 straps in the top's grid) or horizontal straps in
the tile's grid, which takes both levels back to their power grid stage; it is not in this pass.

Sign-off's notes also list two surviving mutants, inside a passing mutants check: a stuck-at-0 on
``propagate_level[43]`` of one adder in ``dms_prefix_sklansky.sv`` and ``rst_n_q`` stuck at 1 in
the reset of ``corner_valid_q`` (``dms_tile.sv``); neither has a test of its own yet.

Own checks on the final tile
----------------------------

On ECO 4's final database: ``scripts/check_targets.tcl``: SLVT 7.2% (3,527 of 48,739 cells),
utilization 74.0% (at least 58%), 2,234 slot registers at 0.00 um, all 48,512 signal nets routed,
highest M5: TARGETS PASS. ``make scan-sim-tile SCAN_STAGE=final``: 4 chains of 1,977 to 1,978
flops, all shift. On ECO 3's final database, ``make check-targets-bad`` first stopped on ODB-0359
(the slot registers are FIRM); with the register unfixed before the move (6184f59), the check
refused the bad tile (5.40 um off its slot).
