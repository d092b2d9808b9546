=======================================================================
Top placement 18: one wire a bit from the queue to the result pins
=======================================================================

Runs of 2026-12-27. Placement 17 (118f8f7, top_cts_10) fixed every lane's result pin registers
beside their pins on the east edge, with their hold multiplexers, and its first global route pass
overflowed 3.4 times as much as placement 16's (top_cts_11). This record reads where that came
from, and places again with the mend.

Where placement 17's extra wire came from
-----------------------------------------

Scratch sessions on the placed databases of placements 16 and 17 (``read_db`` only, no timing),
which wrote every net's driver, loads and cell positions; the nets were then followed through the
repair buffers' chains (``place``, ``wire``, ``rebuffer``, ``split``, ``load_slew``, ``input`` and
``output`` buffers) to their first driver and their last loads, so that a long net counts once
however many buffers it has. Half-perimeter of these whole nets, and the repair buffers on them:

.. list-table::
   :header-rows: 1

   * - nets
     - placement 16
     - placement 17
     - placement 18 (below)
   * - touching a result pin register or a ``res_data`` port
     - 316,039 um, 3,274 buffers
     - 256,837 um, 2,487 buffers
     - 240,668 um, 2,212 buffers
   * - other nets of the results unit
     - 120,166 um, 923 buffers
     - 285,003 um, 2,394 buffers
     - 125,425 um, 971 buffers
   * - the rest
     - 2,550,804 um, 14,857 buffers
     - 2,652,890 um, 16,141 buffers
     - 2,578,971 um, 16,019 buffers
   * - repair buffers named ``place``
     - 14,127
     - 16,652
     - 14,567

The growth is in the results unit's other nets. In placement 17, 466 nets
``lane[k].u_results.stage_data_q[i]`` span more than 150 um: each feeds the four queue entries and
also an input of the OA211 beside the pin register at the east edge. Synthesis had merged the
queue's select and the stage bypass into the hold multiplexer: the pin register's D is an AO21
whose first input is an OA211, and that OA211's data inputs are the queue's OR3 select and an
inverter of the stage register. With the OA211 moved beside the register, each bit brought two
wires from the lane's queue to the east edge, where one would do; lane 0's stage register lies
near x = 86 um, 420 um from its pins. Those wires and their buffers run in the tile channels of
the east column and over the SRAM column beside it, where the first global route pass overflowed.

Nets from west of x = 340 um to east of x = 460 um (whole nets as above): 844 on placement 16
(404 of them the ports of lanes 0 and 1, whose pin registers lay west), 1,118 on placement 17
(973 into cells in the east band), 899 on placement 18.

The count in top_cts_11 (655 inputs from more than 100 um west, 0.76 for each register) took each
input's nearest driver, which on a long net is a repair buffer, and so missed these wires.

What changed (91a0716)
----------------------

- ``rtl/dms_lane_results.sv``: the beat for the pins (``pin_next``: the queue's head, or the stage
  when the queue is empty) is a kept net, and the pin register takes it when ``pin_free``. The
  function is unchanged: ``signoff run signoff/dms_top.toml -j 4 --only
  lock,design,bench,coverage,mutants`` passed on it (lock, design, bench 16 of 16, coverage 3 of
  3, mutants 2 of 2 with control mutant 91 surviving as listed).
- ``flow/top_port_registers.tcl``: the cells moved beside a pin register stop at ``pin_next``;
  ``res_sent_q``, which takes ``res_ready`` in the same cycle and was the worst setup endpoint of
  clock tree 11, is fixed beside the ready pin with the AND on its D pin.

In the new netlist each pin register's D is an AO21 of ``pin_next``, the shared ``pin_free`` term
and a per-bit hold term. From the grid stage's log::

  top port registers: 872 result port registers, at most 81.5 um from their pins' row
  top port registers: 1738 multiplexer cells beside their registers, 0 left to the placer
  top port registers: 32 scan port registers, at most 156.3 um from their pins

Placement 18
------------

``make top-place FLOW_THREADS=8`` from synthesis on 91a0716 (synthesis 3.5 min, floorplan
2.5 min, grid 3 min, placement 26.5 min). A later commit changed only a comment of
``flow/top_port_registers.tcl``, and the grid and placement folders were given that commit's
stamps. From ``build/dms_top/place/place.txt``::

  cells 125165 (without taps)
  cell area 19597.5 um2
  utilization 23.0% of the core outside macros
  SLVT 8751 of 125165 cells, 7.0%
  setup WNS 0.0 ps, TNS 0.0 ps at SS
  hold worst slack -26.2 ps, TNS -8871.6 ps at FF

The placer's routability mode again stopped short of its target (minimum observed congestion
1.2273 at target density 0.6049, final weighted congestion 1.2757; placement 17: 1.2252 and
1.3144).

First global route pass
-----------------------

The route settings' global route (tile masters swapped, resistance-aware, the stage's layer
adjustments) with ``-congestion_iterations 0``, in a scratch session on each placed database
(placement 18: 8 threads, 1 min 7 s of routing)::

  placement 16: total overflow 19324 (M2 4441, M4 1818, M6 11167), wire 2,878,375 um
  placement 17: total overflow 64745 (M2 15159, M4 14006, M6 30204), wire 3,117,033 um
  placement 18: total overflow 23688 (M2 5375, M3 1204, M4 2942, M6 12936), wire 2,884,319 um

Placement 18's overflow lies where placement 16's did: the middle channels of the east column's
two lanes (x 350 to 450 um at y 50 to 100 um and 250 to 300 um) and the SRAM column west of
them; the band of pin registers along the east edge adds 892 against 73 on placement 16. Placement
18 goes on to the clock tree.
