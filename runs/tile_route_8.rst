==================================================================
Tile back end 8: the last short read on the database, route check
==================================================================

Work on 2026-12-25 on the database that tile back end 7's route stage left
(``build/dms_tile/route/dms_tile.drc.odb``, written after its reroute round, with one short in
``route_drc.rpt``), then the route stage's new second step (``flow/route_check.tcl``, 9d8e307)
and the ECO stage on its output.

The box, read on the database
-----------------------------

Everything within 0.3 um of the marker's box (M2, x 106.483 to 106.529 um, y 19.818 to
19.836 um) was listed in a scratch session: cells with their pins and obstructions placed by their
orientation, special wires, and every net's wire shapes (also from a DEF of the database):

- No cell lies under the box. The row from y 19.710 to 19.980 um is empty from x 106.18 um to the
  clock buffer ``clkbuf_0_u_results.g_entry[6].g_corner[0].corner_clk`` at x 106.758 um. The XOR
  cell ``_48604_`` stood there (x 106.164 to 106.758 um) before the round moved it; in back end
  6's database its pin A is M1 at x 106.506 to 106.524 um, y 19.817 to 19.917 um, under the box.
- The only M2 shape in the box is the clock root net's wire from x 106.056 to 106.686 um on the
  track at y 19.827 um. Net ``_07369_`` has no shape within 0.3 um of the box: after the round it
  runs to the XOR's new place, its pin A at (106.137, 15.741) um.
- The VDD and VSS rails (M1 and M2 at y 19.701 to 19.719 and 19.971 to 19.989 um) and the M5 stripe
  pair's via stacks at x 106.320 to 106.632 um lie beside the box, not in it.

So within its session the router reported, after the round, a short between the clock wire and a
net that has no shape there, at the place of a pin that had moved 4.05 um away; in back end 6 the
same marker stood over that pin while the cell was there.

The router's check in a new session
-----------------------------------

``drt::check_drc`` (the detailed router's own rule check) on a box of 12 x 12 um around the
marker, in a new session on the database as written:

.. list-table::
   :header-rows: 1

   * - database
     - violations in the box
   * - back end 7, after the round (``dms_tile.drc.odb``)
     - 0
   * - back end 6, after its round (cell not moved)
     - 0
   * - back end 6 with the XOR cell moved 0.108 um east onto its neighbour's pins (bad input)
     - 4 shorts and 3 minimum-area markers on M1, at the moved cell's pins

The same check over the whole die, in a new session, grew to 39 GB in four minutes and was stopped
before it threatened the top's run beside it. In 32 windows of 20 um (1 um overlap, 4 threads,
12 min 31 s, 4.5 GB) it read 441 markers on back end 7's database: 274 end-of-line keep-out, 75
metal spacing, 43 corner spacing, 31 end-of-line spacing and 18 minimum width, almost all on one
net each and 8 to 18 nm long, on M1 to M4; 154 of them lie within 1.2 um of a window's edge. The
router's count in the stage held none of them. Which of them the kit's deck would find on the GDS
has not been read; the deck in sign-off is the whole-die check.

What changed (9d8e307)
----------------------

``flow/route_check.tcl``, the route stage's second step, tile only (``make tile-route`` runs it
where ``route.tcl`` stops; the top's route recipe is unchanged, so that its running stage keeps its
stamp). It runs only if ``route.tcl``'s figures end with the router's count and a passed antenna
check. It runs ``check_drc`` on a box 2 um larger than each marker that the router left, counts
signal nets of two or more pins without a wire, runs ``check_placement``, and fails on any of
them; otherwise it writes the database, extracts and reports as ``route.tcl`` does.

Its bad input (``make route-check-bad``, ``scripts/route_check_bad.tcl``): the routed tile with one
cell put onto another and a marker report at that place.

- First form: an OA211x2 moved onto a NAND2x1 (different masters, no net shared). The check then
  had only the marker box and the open-net count, and it passed the tile: ``check_drc`` read no
  violation in the box. That is a weakness of the box check: it reads the pins of two overlapping
  cells only in part. ``check_placement`` was added for it.
- Second form (kept): an OA211x2 onto the next OA211x2 that shares no net with it. ``check_drc``
  read 1 short (the two outputs' nets) and ``check_placement`` failed; the target prints
  ``the route check refused the bad tile, as it must``.

On the tile::

  detailed route after reroute round 1: 1 violations
  antenna: 0 nets in violation
  check around the marker on M2 at (106.483, 19.818) um in a new session: 0 violations
  signal nets with two or more pins and no wire: 0
  placement check: legal
  detailed route, extracted: setup WNS -32.8 ps, TNS -140.8 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF

The step ran by hand on back end 7's database with the recipe's command line (the route stage's
first step was not run again; a whole stage takes about 5 h 45 min), and its stamp was written by
hand. Worst setup path: ``hit_valid_q_reg[17]`` to ``hgt_tap_s17_q_reg[35]``, -32.8 ps; worst
hold path: ``pos_base_s13_q_reg[9]`` to the scan input of
``u_results.g_entry[1].g_corner[0].position_q_reg[12]`` through two hold buffers, -5.55 ps.

A mistake on the way: ``make route-check-bad`` depends on ``tile-route``, whose stamp the edit of
``route_check.tcl`` had made stale, so it started the whole route stage again; it was stopped in its
detailed route after about 20 minutes (its global route and repair repeated back end 7's figures),
and the stage's outputs were put back from the second step's copy.

ECO stage
---------

``make tile-eco FLOW_THREADS=8`` on the route stage's database and SPEF::

  routed: setup WNS -32.8 ps, TNS -140.8 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  setup round 1, 120 cells faster: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  hold round 1, 5 cells slower: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  hold round 2, 0 cells slower: setup WNS 0.0 ps, TNS 0.0 ps at SS, hold worst slack -5.6 ps, TNS -12.9 ps at FF
  repair with new cells: 1418 cells added or changed, 500 nets routed again

The hold misses are scan inputs (``SI``) behind BUFx2 hold buffers that are already of the slowest
flavour, so swaps cannot mend them; hold repair to the stage's 5 ps target found 257 endpoints and
inserted 170 buffers (+0.3% area), and 252 cells were legalized (at most 6.8 um). The figure of
1,418 cells counts the 1,166 tap cells too, which were LOCKED before the repair and so fall outside
the list of unchanged placed cells; the stage's legalization and routing do not touch them, but the
figure overstates the change.

The incremental detailed route then ran over the whole tile (18 minutes an iteration at 8
threads) and stopped in its iteration 2::

  [ERROR DRT-1231] Pin u_results.g_entry\[10\].g_corner\[0\].position_q_reg\[0\]/SE does not have access point

the same pin on which both routes from a saved database of back end 7 had stopped, in the same
iteration, on a net that the repair had not touched. With 558595d the stage takes the wire off the
net on such a pin and routes again (at most three attempts)::

  detailed route attempt 1 stopped: no access point for u_results.g_entry\[10\].g_corner\[0\].position_q_reg\[0\]/SE; its net net3007 loses its wire
  detailed route attempt 2 stopped: no access point for base_s04_q_reg\[22\]/SI; its net u_span_u.g_pair\[1\].u_subtract.b\[2\] loses its wire

Each attempt stopped in its iteration 2, on another scan pin (``SE``, ``SI``: the M2 pins of
SDFHx1), and started from more violations (1,045, 1,680, 2,277 after iteration 0). So taking one
net's wire off does not cure it here: the router, reading a routed tile in a new session, finds no
access point for some scan pins that it routed in the stage's own session.

Attempt 3 went through its iterations: 2,277, 1,823, 1,797, 1,244, then 1,203 violations from
iteration 4 to iteration 12 without change (1,098 metal spacing and 79 shorts, 486 on M1 and 690
on M2). The reroute round then started to move the cells at its 1,203 markers (552 moves, clock
tree buffers among them, up to 4.75 um; two cells found no free site), which the round was written
for a handful of markers, not for this. The stage was stopped there; it has no stamp, and
``build/dms_tile/eco/dms_tile.drc.odb`` holds the state before the round.

So an ECO with new cells on the stitched tile does not converge this way: the router, on the
routed tile read in a new session, loses access to some scan pins, and after the hold buffers'
legalization (252 cells moved, up to 6.8 um) it is left with M1/M2 spacing markers that its later
iterations do not touch. Still to try: ``detailed_route -no_pin_access`` in the ECO, which takes
the access points that the route stage saved in the database; a hold repair in the route stage
itself with more margin (its global-route figure was +5.4 ps, extracted -5.6 ps), at the cost of a
whole route stage; and a cap on the reroute round's cell moves.
