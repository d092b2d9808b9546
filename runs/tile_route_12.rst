=====================================================================
Tile back end 12: the GDS writer's stub rule and the ECO's hold aim
=====================================================================

Sign-off run 6 (tile back end 11, clean checkout of 0eba79a) failed drc and lvs on one M2 stub
missing from the GDS, and its ECO ended at hold +5.5 ps at FF, under the tile's own margin of
6 ps, with no line that said so. This record holds the runs on 2026-12-29 that took the tile
from those two faults to its sign-off run 7. Timing is at SS for setup and FF for hold.

The GDS writer
--------------

The final DEF of sign-off run 6 holds, for ``net1114``, the path ``NEW M2 ( 115710 19017 ) (
115713 * 0 )``: a stub of 3 nm that begins a path of its own. The writer's short end segment
rule (``scripts/write_gds.py``) removes the last point of a path where it has no extension and
lies less than half the layer's width from a point with the default extension, since there
the segment that ends at that point covers the stub. Here the point before is the path's first
point, no segment ends there, and removing the last point left 3 nm of the net's M2 out of the
GDS (sign-off's gds/wires item, in drc and lvs)::

  fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 115.712 19.017 um

With 281ff95 the writer drops a stub only where the point before it ends a segment of the
same path on the same layer (a point or a via before it in the path). The same script writes
the top's GDS.

The ECO's hold aim
------------------

The repair with new cells ran ``repair_timing -hold`` at the tile's 6 ps. The resizer keeps the
extracted parasitics on every net that it does not change (the new nets get none, ``EST-0027``),
so its hold is the extraction's, and the repair met 6 ps there; the whole route that follows
then took the worst hold down to +4.7 ps after pass 1 and +5.5 ps after pass 2 (sign-off run 6).
Two aims were run side by side from the same route stage database (the clean checkout's, tile
back end 11; 8 threads each, in scratch clones, ``build/dms_tile/eco/eco.txt``):

.. list-table::
   :header-rows: 1

   * - hold aim of the repair
     - pass 1
     - pass 2
     - after the ECO
   * - 9 ps (the swaps' guard, 6 + 3 ps)
     - 190 hold buffers, 206 new or changed cells; whole route 0 after iteration 8; extracted
       setup -87.4 ps, hold +8.2 ps; swaps to -18.5 ps (``disp_data_q_reg[39]``)
     - 12 hold buffers, 17 cells; 0 after iteration 7; extracted setup -1.5 ps, hold +7.4 ps;
       10 swaps, no gain
     - setup -1.5 ps, hold +7.4 ps, no pin over the slew limit;
       ``miss: setup WNS -1.5 ps at SS after the ECO``
   * - 12 ps (the route stage's ``route_hold_margin``)
     - 769 hold buffers, 785 new or changed cells; whole route 0 after iteration 9 (17,957,
       4,286, 3,395, 302, 39, 13, 13, 1, 1, 0); extracted setup -139.6 ps, hold +9.6 ps; swaps
       to -59.6 ps
     - 77 hold buffers, 83 cells; 0 after iteration 9; extracted setup -1.1 ps, hold +8.9 ps;
       2 swaps to 0.0 ps
     - setup 0.0 ps, TNS 0.0 ps, hold +8.9 ps, no pin over the slew limit; 252 swaps, SLVT
       3,496 of 52,060 cells (6.7%)

In both, the hold buffers cost setup on the first extraction, and the second pass's setup
repair and whole route brought it back. With 281ff95 the ECO aims its hold repair in whole mode
at the route stage's margin, since the whole tile is routed again from its guides as in the
route stage, and writes what it leaves under its targets as ``miss:`` lines. The top, whose
ECO routes only the new cells' nets, keeps its aim at its hold target.

Clean checkout
--------------

The route stage ran from an empty build folder on a clean clone of 0eba79a (``make tile-route
FLOW_THREADS=8``), with the figures of tile back end 11, iteration for iteration. That clone was
brought to 281ff95, whose changes lie after the route stage; the ECO stage's folder of the
12 ps run above, made from the same route database by files equal to 281ff95's, was taken into
it, and ``make signoff-tile tile-views FLOW_THREADS=8 JOBS=4 SIGNOFF_FLAGS=--record`` ran the
final stage, the sign-off run and the hand-off views. A second clean clone of 281ff95 ran the
ECO stage itself from the same route stage folder (``make tile-eco FLOW_THREADS=8``) and gave
the same ``eco.txt``, line for line.

Final stage (``build/dms_tile/final/dms_tile.final.log``)::

  short end segments dropped: 0
  signal vias: VIA12, VIA23, VIA34, VIA45

Sign-off run 7 (``signoff run signoff/dms_tile.toml -j 4 --record``)::

  PASS  lvs          7 of 7 items passed, 159 s
  PASS  slack        30 of 30 items passed, 664 s
  PASS  ir           2 of 2 items passed, 1794 s
  PASS  drc          3 of 3 items passed, 1806 s
  PASS  mutants      2 of 2 items passed, 1882 s
  SIGNOFF PASS dms_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock is not applicable in a clone outside the project's folder; ``signoff lock`` in the
project's checkout gave ``LOCK PASS``. Figures, before (sign-off run 6 where it ran, else
run 5) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - sign-off run 7
   * - drc, lvs (gds/wires)
     - fail, 1 M2 stub missing (run 6)
     - pass; drc on 36 of the 112 windows
   * - setup at SS
     - +3.9 ps (run 5)
     - +4.3 ps
   * - hold at FF
     - +5.458 ps (run 6), +6.0 ps (run 5)
     - +8.9 ps
   * - IR drop, VDD and VSS
     - 0.80% and 0.88% (run 5)
     - 0.80% and 0.87%
   * - power
     - 20.2 mW (run 5)
     - 20.3 mW
   * - cell area
     - 7,355.2 um2 (run 5)
     - 7,417.5 um2
   * - mutants, all and control
     - 30 of 30, 19 of 20 (run 5)
     - 30 of 30, 19 of 20 (mutant 98 survives)
   * - coverage, lines and branches
     - 100%, 100% (run 5)
     - 100%, 100%

On the final database, ``scripts/check_targets.tcl``::

  PASS SLVT share: 3496 of 52060 cells (taps, fill and decap left out), 6.7% against 25%
  PASS utilization: cells 7451.5 um2 over a core of 9745.2 um2, 76.5% against 58%
  PASS register slots: 2234 registers, farthest 0.00 um from its slot against 2.0 um
  PASS signal layers: 51833 of 51833 signal nets routed, highest M5 against M5
  TARGETS PASS (dms_tile): 4 passed

and ``make scan-sim-tile SCAN_STAGE=final``::

  scan shift dms_tile: 4 chains passed, 0 failed; lengths 1977 to 1978, 3972 cycles

The tile's views for the top (``tile-views-place`` from the clock tree stage,
``tile-views-early`` from the route stage, ``tile-views`` from the final database) were written
again from this tile, one corner a session. The top's stages have not run on them.
