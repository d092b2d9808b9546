==========================================================
Top clock tree 4: scan port registers at their pins, leaf retap
==========================================================

Placement 14
------------

Run on 2026-12-24 with ``make top-place FLOW_THREADS=5`` (power grid and placement stages), on the
synthesized top of 935ad20 (113,439 cells) and the tile's early views from its clock tree, the same
inputs as placement 13 of the third clock tree record but for ``flow/top_port_registers.tcl``.

Cause: after try F's setup repair the worst endpoint was ``scan_in_q_reg[1]/SI`` at -221.3 ps. Read
on placement 13 in a scratch session, the input path from ``scan_in[1]`` (500 ps input delay) ran
through four buffers and 399 ps of wire to its register, which the placer had put at (273, 444) um,
beside the chain's second stage near the tiles, 444 um north of its pin on the south edge
(16.2 ps of slack with ideal clocks). The input registers of chains 0 to 3 and 8 to 11 all stood
there. The architecture registers every port next to its pin.

Fix: the scan ports' first and last registers (``scan_in_q``, ``scan_out_q``, ``cfg_scan_in_q``,
``cfg_scan_out_q``) are fixed at the nearest free sites to their pins before global placement,
as the east lanes' result pin registers already were. The pdn stage's own line::

  top port registers: 434 result pin registers, at most 70.1 um from their pins' row
  top port registers: 32 scan port registers, at most 156.3 um from their pins

The 16 input registers stand within 42.2 um of their pins (15 of them within 35 um). The output
pins east of x = 338 um lie under the tile stacks, whose macros reach the south edge there, so their
registers stand at the nearest free sites west of them, 45.3 to 156.3 um away; the output budget
leaves 470 ps for that wire.

.. list-table::
   :header-rows: 1

   * - figure (``build/dms_top/place/place.txt``)
     - placement 13
     - placement 14
   * - setup WNS at SS
     - -60.4 ps
     - -41.6 ps
   * - setup TNS at SS
     - -331.5 ps
     - -137.2 ps
   * - hold worst slack at FF
     - -28.5 ps
     - -25.9 ps
   * - cells (without taps), SLVT
     - 122,956, 7.6%
     - 123,060, 7.4%
   * - cell area, utilization
     - 19,620 um2, 23.0%
     - 19,627.4 um2, 23.0%

The worst path is still the one from ``res_ready[2]`` through lane 2's result pin multiplexers
(``res_pin_q_reg[58]``): 400 ps input delay, an OR2 and five buffers, an OA211 at 80.8 ps, a
BUFx10 driving 39.6 fF of wire and the AO21 at the register at 169.0 ps. Synthesis splits each
bit's hold multiplexer into an OA211 placed near the queue and an AO21 at the pins, so the
combination with ``res_ready`` crosses the lane's width. It meets the placement bound of -50 ps.

Try G
-----

Run on 2026-12-24 with ``make top-cts`` (4 threads) on placement 14, with the clock scripts of
5e64373: the leaf retap of ``flow/port_clocks.tcl`` runs for the first time as a stage. Figures
are the stage's own lines in ``build/dms_top/cts/dms_top.cts.log``.

.. list-table::
   :header-rows: 1

   * - step of try G
     - figure (try F on placement 13)
   * - gate split
     - 69 of 108 gates split, 404 copies (69 of 108, 403)
   * - gate balance
     - 866 buffers before 371 gates in round 1, 5 added and 357 taken out in round 2, 34 added and
       7 taken out in round 3; gated registers' means -12.6 to +35.6 ps of the ungated mean,
       median +1.4 ps (-16.7 to +28.3, median +2.2)
   * - tiles
     - 491.2 to 545.5 ps for a target of 511.8 ps (503.6 to 562.1 for 532.2); register mean
       813.1 ps before and 817.7 ps after they were joined
   * - registers on port paths
     - ``clk``: 1,574, -36.9 to +128.6 ps off the mean before; 27 late leaves moved to earlier
       tree nets in the first leaf round, 9 in the second, none in the third; 698 delay buffers
       and 2 moves in the register rounds; -18.7 to +128.1 ps after, 209 beyond 20 ps (try F:
       149, up to 134.7 ps). ``cfg_clk``: 45, -8.3 to +86.2 ps, 2 beyond 20 ps (9)
   * - legalization
     - -633.5 ps setup (slew, mended by ``repair_design``), -207.8 ps hold (-484.4, -237.9)
   * - repair_design
     - 205 slew misses and 1 capacitance miss; 134 buffers, 36 resized (218; 128, 39)
   * - setup repair
     - from -146.3 ps, 3,214 endpoints, worst at ``lane[3].u_cache.slot_lw_q_reg[14][0]/D``, to
       -86.2 ps, 893 endpoints, worst at ``lane[2].u_results.res_pin_q_reg[58]/D`` (the
       placement's worst path); 833 resized (604 of them a Vt swap), 143 buffers, 22 clones, 8
       buffers taken out (from -181.9 to -221.3 ps, 1,000 endpoints, worst at
       ``scan_in_q_reg[1]/SI``)
   * - hold repair
     - 12,240 endpoints below the margin at its start, worst -207.8 ps at
       ``lane[2].u_front.hit_stage_data_q_reg[3]/SI`` (12,876, -237.9 ps); 1,063 hold buffers
       and RSZ-0064 (unable to repair all hold checks within margin): -181.9 ps, TNS -141,137 ps,
       worst on the same scan input
   * - legalization, second setup repair
     - -174.3 ps setup, -181.6 ps hold after the hold buffers were legalized; the second setup
       repair started at -174.3 ps on 1,812 endpoints, worst at
       ``lane[0].u_cache.slot_tag_q_reg[5][24]/D``

Late registers on port paths after try G, read in a scratch session that repeated the stage's
gate balance, tile and port-register steps on try G's tree database (the same figures to the
decimal: -18.7 to +128.1 ps, 209 beyond 20 ps) and listed each late register's tree path with
each driver's arrival at SS:

- 108 are lane 3's result pin registers, 98.5 to 98.8 ps late, all below lane 3's result pin
  gate (``lane[3].u_results.u_pin_gate``), which was not split because its 217 registers stand
  within 25 um of each other at the east edge. The gate is an ICGx1 and at the end drives the
  subtree's leaf buffers straight (``clkbuf_3_2__f_...`` hangs from the gate, where lane 2's pin
  gate still drives its ``clkbuf_0``): 122 ps from its input (795 ps) to its output (917 ps),
  where lane 2's takes 27 ps.
- 29 are the reader's read-data pin registers (``u_reader.r_pin_data_q_reg``), 54 ps late below
  one split copy of the reader's pin gate, again an ICGx1 (77 ps from input to output).
- 61 are the lanes' hit pin registers of lanes 0 to 2 (``u_front.hit_pin_*``), up to 67.5 ps
  late in lane 0 and 128.1 ps for ``lane[2].u_front.hit_pin_valid_q_reg``, on leaf buffers at
  the die's north-west, whose input wires run 100 to 150 um from the last tree buffer.

A second scratch session sized every gate from its measured delay before the balance (the
slowest took 70.0 ps; four rounds took it to 48.1 ps) and left the result unchanged: -20.6 to
+128.1 ps, 209 beyond 20 ps. Lane 3's gate was below 40 ps then and stayed an ICGx1, so its
122 ps comes later, from the leaf retap of ``flow/port_clocks.tcl``: the gate's output is the
earliest net of its domain, the retap aims each late leaf at an earlier net without counting the
load the move adds, and all eight of lane 3's leaf buffers were moved onto the gate's output (9 loads there after the
steps, 1 on the tree database), which then slowed the whole domain. The sizing was not kept. The retap now takes no clock gate's output and
moves at most one leaf onto any net in a round. Read in a third scratch session on try G's tree
database with that change: 23 leaves moved in the first leaf round and 1 in the second (27 and 9
before); -20.3 to +128.3 ps after the register rounds, 182 beyond 20 ps (209 in try G). The
latest is still ``lane[2].u_front.hit_pin_valid_q_reg`` on its long leaf wire. Not yet run as a
stage.

Global route of placement 14
----------------------------

Read in a scratch session: ``global_route`` on placement 14 with the route stage's layer range
(M2 to M7) and adjustments, before any clock tree (the clock net is routed as one signal net of
10,104 pins) and with three congestion iterations instead of the default 50, to see where the
top's routing is short before the stage meets it. It took 7 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2550508        673548           26.41%             6 /  0 / 2987
  M4             2796126        602458           21.55%             6 /  0 / 2018
  M6             3715467        951125           25.60%             7 /  0 / 29537
  Total         20903649       4671216           22.35%            21 /  3 / 34555

The total use is 22%, but 10,007 global cells overflow, nearly all horizontally and 85% of the
overflow on M6. Binned by 24 um, the worst bins lie over and just west of the east tile stacks
(lanes 2 and 3, whose tiles span x = 341 to 499 um), at x = 336 to 408 um, y = 24 to 120 um and
240 to 336 um. Each tile has 781 pins on M5 at its long edges, and every net of the east lanes'
buses enters the stack from its west end. Of the overflowing cells, 7,063 have a horizontal capacity of 3, and 6,089 of those lie over the tiles' west ends (x = 340 to 410 um), where the tiles' obstructions take M1 to M5 and only M6 is left for horizontal wires. Not yet read: the usage of each layer over the tiles
and in the 10 um channels between them, and whether the tiles' supply connections (M5 to M8 via
stacks) take M6 tracks there. The route stage stops on any overflow, so the top cannot be routed
before this is resolved.
