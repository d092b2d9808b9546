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
