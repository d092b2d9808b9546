====================================================================
Top clock tree 3: result-stage enable, measured gate balance, port registers
====================================================================

Run on 2026-12-23 with ``make top-cts`` (6 threads) on a top placed again from a clean build
directory: the RTL of 935ad20, whose lanes' result-stage gate opens on the registered grant
(``dms_lane_results``), synthesized to 113,439 cells (SLVT 12.1%), placed at -60.4 ps setup,
TNS -331.5 ps, 122,956 cells (7.6% SLVT), on the tile's early views from its clock tree (stitched
tile, register arrival 285.7 to 353.3 ps at SS, mean 316.9 ps). The placement's worst path runs
from ``res_ready[2]`` through the result pin registers' hold multiplexers of lane 2, 216 bits that
sit at the pins, and carries two long wires (177 and 140 ps cells). Register arrivals are from the
flow's own session (placement parasitics, M5 clock wires); "mean" is the midpoint of early and
late arrival that the port budgets count from, and the gate balance and the tiles' arrivals
read the late arrival, which the 5% derate puts about 45 ps later at this depth.

.. list-table::
   :header-rows: 1

   * - try (commit of its scripts)
     - change
     - tree
     - timing
   * - E (790a176)
     - the result stage's enable from registers; the gate balance reckons each gate's buffers
       from their measured delay and takes out buffers where a gate came out late; the tiles'
       clock reach 300 um; registers on port paths brought to the mean
       (``flow/port_clocks.tcl``)
     - 69 of 108 gates split (403 copies); 16,426 gated registers under 511 gates, ungated
       mean 882.9 ps (late); 1,167 buffers in round 1, 450 taken out in round 2, 32 added and 10
       taken out in round 3: gates' register means -16.7 to +28.3 ps of the ungated mean, median
       +2.2 ps (try D: -9 to +74, median +19). Tiles 372.4 to 620.0 ps against a target of
       532.2 ps, register mean 833.5 ps before the tiles were joined and 888.4 ps after.
       Registers on port paths: 1,574 of ``clk``, -95.0 to +101.1 ps off the mean before,
       1,120 buffers added, -18.7 to +100.3 ps after, 875 still beyond 20 ps (all late)
     - after legalization -460.9 ps setup, -344.8 ps hold; repair_timing started at -163.7 ps
       (try D: -236.3 ps), 2,727 endpoints, worst at ``lane[1].u_cache.slot_tag_q_reg[12][17]``
       instead of the result stage's gate. Stopped after 30 minutes still in its first pass
       of setup repair, for try F.

Causes read from try E:

- The result-stage gate no longer heads the list: the RTL change took its enable off the tiles'
  outputs, and the worst endpoint at the start of repair is 72.6 ps better than try D's.
- The tiles' clock pins were joined straight to tree nets up to 300 um away. Their long wires
  loaded those nets and slowed every register below them, so that the register mean rose by
  55 ps, the tiles' targets (set from the mean before) came out early, and the registers on port
  paths, measured after, were late against the new mean; 875 of them found no leaf net of their
  own gate near enough to correct that.
- ``report_clock_skew`` counts a tile's clock pin as a sink at its pin latency (330.5 ps), without
  the tile's own insertion, so its figures (683.6 ps setup skew) say nothing of the registers.

Try F (c860694): each tile's clock pin hangs from a BUFx12 of its own at the chosen net's driver,
the long wire to the pin is buffered by ``repair_clock_nets``, and the rounds move only that
buffer's input. First read in a scratch session on try E's tree database after the gate balance,
then run as the stage:

.. list-table::
   :header-rows: 1

   * - step of try F
     - figure
   * - tree and gate balance
     - as in try E (the same tree database): gates' register means -16.7 to +28.3 ps of the
       ungated mean
   * - tiles
     - 503.6 to 562.1 ps (late arrival) for a target of 532.2 ps (try E: 372.4 to 620.0 ps);
       register mean 833.5 ps before and 837.4 ps after they were joined (try E: 888.4 ps)
   * - registers on port paths
     - 1,574 of ``clk``: -61.4 to +134.8 ps off the mean before, 210 buffers added, 8 moved;
       -19.9 to +134.7 ps after, 149 still beyond 20 ps (try E: 875). ``cfg_clk``: 45, -12.9 to
       +67.6 ps, 9 beyond 20 ps, none mended
   * - legalization
     - -484.4 ps setup, -237.9 ps hold (try E: -344.8 ps)
   * - repair_design
     - 218 slew misses, 128 buffers, 39 resized
   * - setup repair
     - started at -181.9 ps, TNS -163,012 ps, 2,239 endpoints (try E: 2,727), worst at
       ``lane[2].u_results.res_pin_q_reg[94]/D``: the path from ``res_ready[2]`` through the
       hold multiplexers of the result pin registers, the placement's worst path too. Ended after
       about 95 minutes (RSZ-0062, unable to repair all): -221.3 ps, TNS -150,905 ps, 1,000
       endpoints, worst at ``scan_in_q_reg[1]/SI``; 1,962 cells resized (1,459 of them a Vt
       swap), 251 buffers, 47 clones
   * - hold repair
     - 12,876 endpoints below the hold margin, worst -237.9 ps at
       ``lane[0].u_front.hit_pin_data_q_reg[25]/D``, one of the late hit pin registers below;
       still in its first pass when the run was stopped

Of the 149 late registers on port paths, read in a scratch session that repeated try F's steps
on its tree database, 137 hang from ungated leaves and 12 from one split copy of lane 0's result
pin gate (``u_pin_gate_split8``). The latest are lane 0's hit pin registers
(``u_front.hit_pin_data_q_reg``), 132 to 135 ps late on five leaves side by side, 11 to 14
registers each: the whole branch there is late, so no leaf within reach is earlier, and a
register cannot be mended by moving it to another leaf. ``flow/port_clocks.tcl`` now first moves
the driver of such a leaf (most of its registers late port registers) to an earlier tree net of
the same domain within 80 um, aimed at the leaf's median lateness, and measures again.

Read in a scratch session that repeated try F's steps with this change on try F's tree database:
19 leaves moved in the first leaf round and none in the second; the register rounds then added
624 delay buffers (some moved leaves came out early) and moved 14 registers. After: -19.7 to
+101.6 ps off the mean, 115 registers beyond 20 ps (149 before the change). Not yet run as a stage.
