==========================================================
Top clock tree 5: try H, the leaf retap without gate outputs
==========================================================

Run on 2026-12-24 with ``make top-cts`` (4 threads) on placement 14 (top_cts_4) and the tile's
early views, with the scripts of c0b8ed6: the same inputs as try G but for the port-register leaf
retap of ``flow/port_clocks.tcl``, which now takes no clock gate's output and moves at most one
leaf onto any net in a round. Figures are the stage's log lines.

.. list-table::
   :header-rows: 1

   * - step
     - try H
     - try G (top_cts_4)
   * - gate balance
     - gated registers -12.6 to +35.6 ps from the ungated mean, median 1.4 ps
     - the same
   * - tiles' clock pins
     - 491.2 to 545.5 ps for a target of 511.8 ps
     - the same
   * - leaf retap, clk
     - 23 leaves moved in round 1, 1 in round 2, 0 in round 3
     - 27 and 9
   * - port registers, clk
     - before: -36.9 to +128.6 ps off the mean (1,574 registers); after three rounds (668 buffers
       added in the first): -20.3 to +128.3 ps, 182 beyond 20 ps
     - -18.7 to +128.1 ps, 209 beyond 20 ps
   * - port registers, cfg_clk
     - -8.3 to +86.2 ps off the mean (45 registers), 2 beyond 20 ps
     - the same
   * - legalization, repair_design
     - setup -633.5 ps, hold -207.8 ps; 205 slew violations repaired
     - the same

The retap result equals the scratch replay of the fourth top clock tree record (182 late, latest
``lane[2].u_front.hit_pin_valid_q_reg`` at 128.3 ps), 27 fewer than try G. Which registers make up
the 182 was not read on this run's database.
