=========================================================================
Tile back end 11: the tile from a clean checkout, without the tree's rule
=========================================================================

``make signoff`` from a clean checkout of 97e0c1f stopped in the tile's route stage: its detailed
route ended with 55 violations after reroute round 2, and the route stage's second step read 258
violations around the markers. make's default is 4 threads; the tile of sign-off run 5
(tile_route_10) had been routed at 8, and its last reroute round had been taken up from a saved
database after a change to the rounds, so no run had gone through the route stage's scripts in
one piece. This record holds the runs on 2026-12-29 that found the causes, and the
run from a clean checkout of 0eba79a that followed the changes. Timing is at SS for setup and FF
for hold.

Synthesis to the clock tree
---------------------------

``make tile-route FLOW_THREADS=8`` from an empty build folder on 97e0c1f reproduced tile back
end 10 to the clock tree, figure for figure (``build/dms_tile/cts/cts.txt``)::

  cells 48294 (without taps), SLVT 7.1%
  setup WNS 0.0 ps, TNS 0.0 ps at SS
  hold worst slack 5.8 ps, TNS 0.0 ps at FF
  clk at SS: register arrival 285.7 to 353.3 ps, mean 316.9 ps, skew 67.7 ps

The same figures came from a copy with the tree built with ``-apply_ndr none``, whose database
holds no net with a non-default rule, against 116 nets (the tree's root nets, among them the
result entries' corner gates' ``clknet_0_*``) with the tree builder's default.

The route stage with and without the tree's rule
------------------------------------------------

Both from the same clock tree, side by side:

.. list-table::
   :header-rows: 1

   * - run
     - global route, before and after repair
     - detailed route
   * - with the rule (97e0c1f, 8 threads)
     - 0 cells over capacity; setup -34.8 ps, hold -5.4 ps; after repair 0.0 ps and +6.9 ps (as
       tile back end 10)
     - still in the router's iteration 0 after 28 minutes, at 12,984 violations with 70% of the
       tile done; stopped
   * - without the rule (6 threads)
     - 0 cells over capacity; setup -30.4 ps (TNS -1,444.1 ps), hold -6.4 ps; after repair 0.0 ps
       and +7.3 ps
     - 17,135, 4,225, 3,203, 204, 36, 3, 3 and 0 violations after iterations 0 to 7, the first
       iteration in under 6 minutes

Without the rule the route stage ran to its end in one piece. The same route stage, on the same
clock tree database, at 8 threads (``build/dms_tile/route/route.txt``, 0eba79a's setting) and at
4 threads gave the same eight counts and the same extracted figures::

  detailed route: 0 violations
  antenna: 0 nets in violation
  detailed route, extracted: setup WNS -14.2 ps, TNS -114.9 ps at SS, hold worst slack 1.9 ps, TNS 0.0 ps at FF

The detailed route took 18 min 29 s at 8 threads and 31 minutes at 4 threads (the machine
shared with other runs). With 0eba79a the tile's tree is built without the rule
(``flow/settings/dms_tile.tcl``), and the route and ECO stages of both levels run at 8 threads
whatever ``FLOW_THREADS`` says (``ROUTE_THREADS`` in ``flow/flow.mk``).

The ECO's route
---------------

The ECO on that route (6 threads, the scripts of 97e0c1f) swapped 146 cells faster and 4 slower,
left hold at +2.9 ps against its 6 ps target and read 33 pins over the slew limit on 5 nets;
repair added or changed 30 cells, and their 60 nets lost their wires. Its detailed route on the
database read from disk stopped once on ``DRT-1231`` (no access point for a result register's
``SE``), and the second attempt read 526, 193, 179 and then 170 violations from iteration 3 to
12: 84 shorts, 60 end-of-line keep-out, 9 end-of-line spacing, 11 metal spacing, 4 cut spacing
and 2 cut shorts, on M2 to M4, 84 of them naming the new slew buffers' nets. Reroute round 1
(103 nets) ended at 170 too; round 2, which moved the cells at the markers and took 386 nets,
was stopped.

With 0eba79a the tile's ECO (``FLOW_ECO_ROUTE=whole``) destroys every signal net's wire once
repair has added cells, and the detailed router routes the whole tile again from its guides.
A first version of it (8 threads), without the slew margin below: 0 violations after iteration
5 (17,338, 4,170, 3,385, 284, 14, 0), then, extracted, setup -17.4 ps, hold +5.9 ps and 34 pins
over the slew limit; 112 swaps brought setup to 0.0 ps. Its final database failed one check of
a sign-off run (``build/signoff/dms_tile_m``)::

  SIGNOFF FAIL dms_tile (not signed off): 26 passed; failed: electrical
  fail slew/func/FF: 34 pins over; worst _52153_/A2 0.3538 ns (at most 0.32)

The 34 pins are loads of one BUFx10 net of 56 loads (``net1307``, loads over x 100 to 128 um and
y 3 to 33 um), which read within 10% of the limit on the route stage's extraction and went over
it on the new route. On the route stage's extraction 33 pins on 5 nets are over 320 ps, 97 on
12 nets over 288 ps and 146 on 17 nets over 272 ps (a scratch session on
``build/dms_tile/route``). The ECO of 0eba79a therefore buffers, in whole mode, the loads over
85% of the limit, and repairs again, up to two passes in all, while the new extraction leaves
a miss: in the 8-thread run on the route above, pass 1 took 141 pins on 16 nets and 41 new or
changed cells, routed clean after iteration 8, and read setup -17.6 ps, hold +4.7 ps and no
pin over the slew limit, extracted; setup came to 0.0 ps after 15 swaps, and hold, below
6 ps, started pass 2 (31 pins on 2 nets, 6 cells). That run was stopped in pass 2, whose
whole result is the clean checkout's below.

Clean checkout
--------------

``make signoff-tile FLOW_THREADS=8 JOBS=4 SIGNOFF_FLAGS=--record`` on a clean clone of 0eba79a,
with an empty build folder, gave the same result on two machines. The route
stage's figures were those above, iteration for iteration. The ECO's first pass was that of the
8-thread run above; its second pass (``build/dms_tile/eco/eco.txt``)::

  repair pass 2: pins over 85% of their slew limit: 31, on 2 nets
  extracted, hold round 1, 0 cells slower: ... hold worst slack 5.5 ps ...
  after the ECO: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack 5.5 ps, TNS 0.0 ps at FF

Both of its whole routes ended at 0 violations. The ECO ended there, with no error, 0.5 ps under
the tile's own hold margin of 6 ps (sign-off read hold/func/FF +5.458 ps, from
``nrm_tree_s20_q_reg[75]/QN`` to ``nrm_base_s19_q_reg[13]/SI``), and its hold swaps found no cell
to slow on that path. The final stage and sign-off run 6 followed::

  SIGNOFF FAIL dms_tile (not signed off): 24 passed; failed: drc, lvs
  FAIL  lvs   6 of 7 items passed
          fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 115.712 19.017 um
  FAIL  drc   2 of 3 items passed
          fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 115.712 19.017 um

The final DEF holds two M2 paths of ``net1114`` there::

  NEW M2 ( 115605 19017 ) ( 115710 * 0 )
  NEW M2 ( 115710 19017 ) ( 115713 * 0 )

The GDS writer's short end segment rule (``scripts/write_gds.py``) removed the second path's last
point, taking the point before it, the path's first point, for the end of a segment whose
extension covers the stub; no segment ends there, and 115.710 to 115.713 um of the net's M2 went
missing from the GDS. The same rule removed two other stubs of that kind on this tile
(``( 84930 5823 ) ( 84933 * 0 )`` and ``( 84930 31437 ) ( 84933 * 0 )``), which other shapes
cover. The logs of these clean runs are not kept beyond the lines above. Both faults, and the
layout run that followed their mends, are in tile back end 12.
