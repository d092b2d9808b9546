===========================================
Top placement, runs 3 and 4: legalize first
===========================================

Run on 2026-12-22 with ``flow/place.tcl`` run by hand on two power-grid databases, 4 threads each,
because two builds of ``build/dms_top`` had been started at once and the stamped ``make top-place``
was stopped. Run 3 starts from the power-grid database of top placement run 2, so it differs from
run 2 only in the placement script. Run 4 starts from the power-grid database of the RTL at commit
9cf4f0e (triangle-stream credits, shorter replay-hold logic).

Cause found in run 2. After global placement and electrical repair, 2,319 cells sat over tiles or
SRAMs. Timing repair ran on that illegal placement, and legalization then moved them to the nearest
free rows. Lanes 0 and 1 have their tile stacks abutting, so a buffer over the middle of a tile went
to a 10 um channel up to 60 um off its wire. Legalizing before any timing repair showed the real
damage at -233.3 ps, and the triangle-buffer paths of run 2 were part of it.

Change. The script legalizes straight after global placement and electrical repair, repairs slews
again, then runs two rounds of timing repair. Before each legalization that follows a round, every
cell that is unchanged and already placed is locked, so only new and resized cells move (314, then 27
cells).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3 (run 2's netlist)
     - run 4 (RTL of 9cf4f0e)
   * - setup WNS at SS
     - -190.5 ps
     - -34.0 ps
     - -128.3 ps
   * - setup TNS at SS
     - -7,626.5 ps
     - -132.1 ps (5 endpoints)
     - -18,050.5 ps
   * - hold at FF, before hold repair
     - -14.8 ps
     - -14.8 ps
     - -14.8 ps
   * - cells without taps
     - 120,807
     - 120,977
     - 121,859
   * - utilization, SLVT
     - 25.2%, 9.5%
     - 25.3%, 9.6%
     - 25.5%, 8.4%
   * - place run time
     -
     - 27.5 min
     - 37.6 min

Run 3 is within the 5% target (-50 ps). Its only failing path is a loop inside lane 0's cache,
``u_replay.held_q_reg[0][24]`` to ``held_q_reg[0][20..24]``, and the next path is at +1.0 ps.

Run 4 is not. Lane 0's cache logic is split across its tile stack: most of its replay flops sit in
the lane's own area (x 7 to 39 um), but 19 of them landed east of the stack (x 240 to 283 um), and
their loop back to the strip crosses tile 2 of lane 0 twice, with about seven wire buffers. The worst
path is ``lane[0].u_cache.slot_tag_q_reg[13][30]`` to ``u_replay.held_q_reg[1][*]`` at -128 ps, with
917 endpoints failing before the last repair round. Lane 0's result logic also sits far east, pulled
toward the east pins.

Next: keep each lane's cache and front-end logic west of its tile stack with a region per lane, and
re-place. Hold repair, the clock tree and routing have not run.
