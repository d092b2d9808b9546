====================
Top placement, run 1
====================

Run on 2026-12-22 with ``make top-place`` on 4 threads (33.5 min in all, 25 min of it in placement),
with the tile as an abstract of its placed, unrouted database (LEF, and Liberty at SS, FF and TT, each
written in a session with one corner loaded). Die 483.9 x 480.1 um; each lane group is 231.5 x
214.4 um with its triangle pair, lane strip, bank column and a stack of three tiles. The east half
sits 40 um lower, and the north-east corner holds the 40 x 40 um keep-out with placement and routing
blockages on M1 to M7.

From ``build/dms_top/place/place.txt``::

    cells 112979 (without taps)
    cell area 17594.3 um2
    utilization 23.2% of the core outside macros
    SLVT 10768 of 112979 cells, 9.5%
    setup WNS -97.6 ps, TNS -5260.9 ps at SS
    hold worst slack -13.6 ps, TNS -9324.8 ps at FF

Every failing setup path was a wire that crosses the die:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - fix in the RTL
   * - lane cache flags into a register of ``u_regs`` (238 ps of wire at the end)
     - -97.6
     - the register block takes flags and events into registers first
   * - a register to ``scan_out[3]``
     - -69.7
     - each ``scan_out`` has a pin register fed only by a top register
   * - ``lane[2].u_front.queue_count_q``, from the west pin registers
     - -47
     - a stage register for hits and load markers, queue pointers in place of a count
   * - ``lane[1]`` and ``lane[3]`` result registers to the east ``res_data`` pins
     - -30 to -44
     - a plain stage register near the lane and a pin register at the east edge

The hold misses (-12 to -14 ps) are at the SRAM inputs, which need about 50 ps of hold on their
typical view. No hold repair has run yet.

Two flow problems were found and fixed on the way. The first power grid joined M6 stripes to M8
(PDN-0179, both horizontal), so the cells' M5 grid is joined to M8 directly. Taps and end caps first
landed in the keep-out (PSM-0069), so the rows are now cut at it. ``scan_en`` with 16,000 loads was
left unbuffered as a constant net and gave -33.7 ns before it was freed for ``repair_design``.

The layout picture of this run is ``dms_top_place_1.png``. The results of the run after these fixes
are in top_place_2.
