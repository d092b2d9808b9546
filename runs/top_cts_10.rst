=======================================================================
Top clock tree 10: the stage on the routed tile's views, and res_ready
=======================================================================

Clock tree stage on placement 16
--------------------------------

``make top-cts FLOW_THREADS=6`` on placement 16 (RTL of c8ed717) with 3c703f9's SRAM clock
targets and hold repair in passes, on the views of the routed tile of tile back end 10
(``views_early``, written from its route stage), placement parasitics. Timing is at SS for setup
and FF for hold. The stage took about two hours (``build/dms_top/cts/cts.txt``)::

  cells 151942 (without taps), SLVT 6.3%
  setup WNS -99.3 ps, TNS -14729.4 ps at SS
  hold worst slack -25.3 ps, TNS -146.2 ps at FF
  clk at SS: register arrival 714.1 to 871.6 ps, mean 756.8 ps, skew 157.5 ps
  clk at FF: register arrival 442.4 to 538.5 ps, mean 473.8 ps, skew 96.0 ps

Its log, in order: port clocks put 207 delay buffers before registers on port paths (155 still
more than 20 ps late against the mean, up to 51.5 ps); after the tree's legalization and the
net repair, setup repair ended at -95.6 ps on 357 endpoints, worst
``lane[3].u_results.res_pin_q_reg[8]/D``; hold repair began at -124.1 ps on 9,762 endpoints and
its three passes left -65.6 ps (TNS -8.9 ns), -7.0 ps (TNS -202.4 ps) and +3.0 ps, the margin, on
every endpoint; the last setup repair then left setup at -99.3 ps and hold at -25.3 ps, the
worst hold paths now from ``lane[0].u_cache.request_tag_q_reg[27]`` to ``slot_tag_q_reg[2][27]``,
a path that the setup repair had also worked on. The scratch sessions of top_cts_9, on the tile's
clock-tree views, had ended at the same hold figures (-25.3 ps, TNS -146.2 ps) and at -98.6 ps of
setup.

Why res_ready misses
--------------------

The setup misses run from ``res_ready[k]`` into the hold multiplexers of the lanes' result pin
registers, 400 ps into the cycle. On the database after the tree (placement parasitics, a scratch
session), the worst path of lane 3::

   arrival  pin                                       cell                   at (um)
   1122.6   res_ready[3]                              (port)                 (504, 121)
   1170.6   input38341/Y                              BUFx12f_ASAP7_75t_SL   (492, 152)
   1206.5   _142618_/Y                                OR2x6_ASAP7_75t_SL     (474, 149)
   1274.9   place34993/Y                              BUFx16f_ASAP7_75t_SL   (379, 147)
   1347.0   rebuffer41856/Y                           BUFx6f_ASAP7_75t_SL    (302, 108)
   1470.6   _144417_/Y                                OA211x2_ASAP7_75t_SL   (300, 55)
   1517.7   place25496/Y                              BUFx6f_ASAP7_75t_SL    (301, 55)
   1670.4   _144418_/Y                                AO21x1_ASAP7_75t_SL    (492, 73)
   1670.5   lane[3].u_results.res_pin_q_reg[16]/D     SDFHx1_ASAP7_75t_L     (493, 73)

Lane 3's pin registers are fixed beside their pins (x 471 to 496 um), but the OA211 of the
register's hold multiplexer sat with the lane's queue at x = 300 um, so ``res_ready`` crossed
190 um twice. Lanes 0 and 1 had their pin registers left to the placer: they sat with their
queues at x 251 to 357 um, up to 250 um west of their pins. Endpoints below 0 from ``res_ready``
on that database: 134 in lane 0 (worst -108.8 ps), 207 in lane 1 (-87.5 ps), 117 in lane 2
(-83.5 ps) and 124 in lane 3 (-93.4 ps).

Placement 17
------------

The pin registers of all four lanes are fixed beside their pins (``top_port_register_lanes``),
and the cells of each register's hold multiplexer, the cell on its D pin and those that drive
only that cell, go into the free sites that ``flow/top_port_registers.tcl`` keeps east of the
register, fixed there. The first attempt stopped in the power grid stage's connectivity check
(``PSM-0069``): six cells of lane 0 had been put past the end of rows that end at the north-east
keep-out. Each row's own extent now bounds the search. The grid stage then reported::

  top port registers: 868 result pin registers, at most 81.3 um from their pins' row
  top port registers: 1733 multiplexer cells beside their registers, 0 left to the placer

``make top-place FLOW_THREADS=6`` from synthesis (the settings are in the synthesis stage's
inputs), about 50 minutes for the placement (``build/dms_top/place/place.txt``)::

  cells 125537 (without taps)
  cell area 19725.9 um2
  utilization 23.1% of the core outside macros
  SLVT 7570 of 125537 cells, 6.0%
  setup WNS 0.0 ps, TNS 0.0 ps at SS
  hold worst slack -24.2 ps, TNS -10503.9 ps at FF

Placement 16 had read setup -4.8 ps (TNS -9.4 ps), its worst from ``res_ready[3]``.
``runs/dms_top_place.png`` is placement 17.

Clock tree stage on placement 17
--------------------------------

``make top-cts FLOW_THREADS=8`` on placement 17 and the routed tile's views (118f8f7). From its log
(``build/dms_top/cts/dms_top.cts.log``)::

  port clocks: clk, 1574 registers on port paths, mean ss 766.4, ff 478.2 ps
  port clocks, clk: before, registers on port paths -23.8 to 150.9 ps off the mean
  port clocks, clk round 1: 301 registers off the mean, 274 buffers added, 2 moved
  port clocks, clk round 4: 220 registers off the mean, 0 buffers added, 0 moved
  port clocks, clk: registers on port paths -21.5 to 150.8 ps off the mean, 220 beyond 20 ps

After the tree's legalization setup read -811.6 ps and hold -151.4 ps; net repair fixed 191 slew
violations, and setup repair ended at -44.8 ps on 9 endpoints (end-point TNS -81.2 ps), worst
``lane[3].u_results.res_pin_q_reg[169]/D``, against 357 endpoints and -95.6 ps on placement 16.
After legalization -51.3 ps. The first hold repair pass left -81.0 ps, TNS -75.4 ns (on
placement 16: -65.6 ps, TNS -8.9 ns), worst on scan inputs of the result queue entries
(``lane[1].u_results.entry[1].data_q_reg[55]/SI``).

On the database after the tree (placement parasitics, a scratch session), the endpoints below 0
from ``res_ready`` before repair were 0 in lane 0, 63 in lane 1 (-67.8 ps), 26 in lane 2
(-40.4 ps) and 191 in lane 3 (-120.5 ps). Lane 3's worst path now stays within 30 um of the east
edge, but the OR2 that forms ``pin_free`` from ``res_ready[3]`` sits 72 um north of the lane's
input buffer, at the north end of the lane's pin registers (y 72 to 153 um); the OA211 of the
multiplexer took 99.6 ps at the end of that tree. In lane 1 the port's input buffer and the
NOR2 that takes ``res_ready[1]`` sit at y = 288 um, and the path runs 135 um south to its
register at y = 153 um.

The stage ran to its end, in about two hours (``build/dms_top/cts/cts.txt``)::

  cells 156087 (without taps), SLVT 6.1%
  setup WNS -91.6 ps, TNS -3624.8 ps at SS
  hold worst slack -1.0 ps, TNS -1.0 ps at FF
  clk at SS: register arrival 695.3 to 918.0 ps, mean 767.3 ps, skew 222.8 ps
  clk at FF: register arrival 439.7 to 562.5 ps, mean 478.6 ps, skew 122.9 ps

The second hold repair pass met the 3 ps margin on every endpoint. The legalization of the hold
buffers (up to 71.5 um of displacement) left setup at -126.1 ps on 335 endpoints; the last setup
repair took it to -34.3 ps on 133 endpoints, and the legalization of its 64 changed cells (up to
44.0 um) to -91.6 ps. Against placement 16's stage, setup TNS is a quarter (-3.6 ns against
-14.7 ns) and hold is -1.0 ps against -25.3 ps, while the worst setup path is no better. It is
``res_ready[1]`` to ``lane[1].u_results.res_sent_q_reg`` (-91.6 ps), the register that returns
a transfer at the pins to the grant, which stays with the lane's queue about 250 um west of the
pins: one path through an AND3 and three buffers, one of them 137.7 ps behind a long wire. Next in
``cts_setup.rpt`` come lane 3's pin registers (-53.6 ps on ``res_pin_q_reg[54]``).
