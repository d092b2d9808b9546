=====================================================================
Top clock tree 11: late port registers, and the top's global route
=====================================================================

Runs of 2026-12-27 on placement 17 (118f8f7) and the routed tile's views (tile back end 10).
Timing is at SS for setup and FF for hold, on placement parasitics unless a route is named.

Late port registers after placement 17's tree
---------------------------------------------

The clock tree stage of top_cts_10 left 220 registers on port paths more than 20 ps from the
clock's mean arrival, up to 150.8 ps late. Sign-off's clocks check holds each within 5% of the
period, 50 ps at 1.0 GHz (its ``port_skew`` items on the tile, sign-off run 5). In a scratch
session on that stage's final database (each port register's offset from the mean as the stage
measures it, with its gate and place; 221 beyond 20 ps at SS or FF), the late registers came in
three kinds:

- Lane 1's result pin gate: one of the copies that ``flow/split_clock_gates.tcl`` makes kept 14
  registers in two bunches 134 um apart (y = 153 and 287 um, x 475 to 496 um), a group under the
  16 registers below which a gate is not split again. The tree put the copy's first buffer at
  y = 287 um, 134 um from the gate, and its two leaf buffers back at y = 151 um, so the registers
  at y = 287 um hung from a leaf 136 um away: the latest two, ``res_pin_q_reg[189]`` and
  ``[210]``, came 150.7 ps after the mean at SS, the other twelve 96.9 to 110.5 ps.
- The reader's R pin gate (``u_reader.u_r_pin_gate_split1``): the gate and its two buffer levels
  sit among its registers, and the whole subtree was late (up to 57.6 ps at SS), so no leaf near a
  register was earlier and the leaf and register moves of ``flow/port_clocks.tcl`` found nothing
  to move to.
- Registers at the die's edges on the ungated tree, behind a long wire to their leaf: lane 0's hit
  pin registers at x = 13 um, up to 44.8 ps, on a leaf whose buffer sits 91 um west of the
  buffer that drives it.

Scratch clock tree A: a stricter split and gate moves
-----------------------------------------------------

A clock tree stage in a scratch folder on placement 17 (4 threads), with two changes:

- ``flow/split_clock_gates.tcl`` split a group of 16 or fewer registers again where it spans more
  than twice the split span (120 um);
- ``flow/port_clocks.tcl`` moved the clock input of each gate whose registers are mostly late port
  registers to an earlier tree net of its own domain within 80 um (aimed at their median
  lateness), before its leaf moves, and let a register still more than 40 ps late with no leaf to
  go to move to a tree net above the leaves.

Its log::

  clock gates split: 83 of 108, 544 copies added
  port clocks, clk: before, registers on port paths -29.2 to 51.3 ps off the mean
  port clocks, clk gate round 1: 4 late gates moved to earlier tree nets
  port clocks, clk: registers on port paths -21.9 to 38.6 ps off the mean, 301 beyond 20 ps

and its figures (``cts.txt``)::

  cells 153360 (without taps), SLVT 6.2%
  setup WNS -131.6 ps, TNS -51615.4 ps at SS
  hold worst slack 0.4 ps, TNS 0.0 ps at FF
  clk at SS: register arrival 671.8 to 861.4 ps, mean 740.3 ps, skew 189.6 ps

The port registers came within 38.6 ps of the mean, but setup lost 40 ps and fourteen times the
TNS against top_cts_10 (-91.6 ps, TNS -3.6 ns). The stricter split made 83 more gate copies (544
against 461), lanes 0 and 1's request tag gates among them (10 copies each against 7 and 8). The
worst path in ``cts_setup.rpt`` launches from ``lane[1].u_cache.request_tag_q_reg[9]`` at
864.6 ps, behind two delay buffers of the tree builder (``delaybuf_140_clk``,
``delaybuf_139_clk``, 98 ps) in front of a leaf that drives the gate copy
``u_request_gate_split7``, and is captured by ``slot_tag_q_reg[14][32]`` at 677.1 ps into the
next cycle: -131.6 ps. The leaf also drives registers, so ``flow/balance_clock_gates.tcl`` does
not bypass those buffers. The stricter split is not kept.

Gate copies as one domain
-------------------------

The copies of a gate share its clock, enable and test enable, so a register may hang from a leaf
of any of them. ``flow/port_clocks.tcl`` now counts a gate's copies as the gate itself when it
looks for a leaf or a tree net of the register's own domain, so that lane 1's late pin registers
at y = 287 um may move to a leaf of another copy of their gate. The gate moves above stay; the
split is as before.

In a scratch session on top_cts_10's final database, the new ``flow/port_clocks.tcl`` run again
(2 threads; its first two runs stopped on names that the database already held, an artefact of
running the step twice)::

  port clocks, clk: before, registers on port paths -21.4 to 150.7 ps off the mean
  port clocks, clk gate round 1: 4 late gates moved to earlier tree nets
  port clocks, clk round 1: 279 registers off the mean, 286 buffers added, 8 moved
  port clocks, clk: registers on port paths -21.5 to 39.5 ps off the mean, 76 beyond 20 ps

Clock tree B: the committed scripts
-----------------------------------

The clock tree stage on placement 17 with this record's ``flow/port_clocks.tcl`` and the split as
before, run in a scratch folder with the command line of ``make top-cts FLOW_THREADS=6``. Its
inputs were those of the commit that brings the new ``flow/port_clocks.tcl`` but for one comment
line of that file, so its folder became ``build/dms_top/cts`` with that commit's stamp. From its
log (``build/dms_top/cts/dms_top.cts.log``)::

  port clocks, clk: before, registers on port paths -23.8 to 150.9 ps off the mean
  port clocks, clk gate round 1: 3 late gates moved to earlier tree nets
  port clocks, clk round 1: 333 registers off the mean, 491 buffers added, 2 moved
  port clocks, clk round 4: 105 registers off the mean, 0 buffers added, 0 moved
  port clocks, clk: registers on port paths -21.5 to 38.6 ps off the mean, 105 beyond 20 ps

The rest of the stage: setup repair ended at -44.7 ps on 84 endpoints
(end-point TNS -0.7 ns), -107.3 ps after its legalization; hold repair's first pass left -81.0 ps
(TNS -71.4 ns) and its second the 3 ps margin on every endpoint; the last setup repair ended at -92.3 ps on 297
endpoints and its legalization at -54.1 ps. Its figures (``build/dms_top/cts/cts.txt``)::

  cells 156219 (without taps), SLVT 6.1%
  setup WNS -54.1 ps, TNS -8888.1 ps at SS
  hold worst slack -1.0 ps, TNS -1.0 ps at FF
  clk at SS: register arrival 695.3 to 898.9 ps, mean 767.4 ps, skew 203.7 ps
  clk at FF: register arrival 439.7 to 555.0 ps, mean 478.6 ps, skew 115.3 ps

Against top_cts_10's stage on the same placement: setup -54.1 ps against -91.6 ps, TNS -8.9 ns
against -3.6 ns, hold the same. The worst setup paths are still from ``res_ready``: ``res_ready[1]``
to ``lane[1].u_results.res_sent_q_reg`` (-54.1 ps), then ``res_ready[3]`` to lane 3's pin
registers (-48.7 ps on ``res_pin_q_reg[125]``).

On the stage's final database, in the scratch session of the first section (offsets at SS and
FF from the clock's mean as the stage measures them, placement parasitics), the 1,574 port
registers of ``clk`` lie -20.4 to +41.0 ps off the mean: 177 beyond 20 ps, 23 beyond 30 ps, none
beyond 50 ps; top_cts_10's final database read up to 150.7 ps. The latest is
``lane[2].u_results.res_pin_q_reg[113]`` (+41.0 ps at SS); lane 1's ``res_pin_q_reg[189]`` and
``[210]`` now hang from a leaf of the gate's first copy (+39.6 ps). Sign-off's check reads the
extracted parasitics of a final database, which the top does not have yet.

Route stage on top_cts_10's tree
--------------------------------

``make top-route FLOW_THREADS=8`` on top_cts_10's final database (118f8f7), started before the port
clock step above was changed, so that the route stage's run time and congestion on placement 17
would be known. Its global route ran the router's extra congestion iterations (the log prints only
their start), and was stopped in the 42nd of at most 50 after 5 h 16 min. On placement 15 (try L,
top_cts_7) the whole global route had taken 50 min 37 s, and on try K 28 extra iterations in 1 h 29
min (top_route_4).
Placement 17's placement log reads a routability mode that could not reach its target: minimum
observed routing congestion 1.2252 at target density 0.6067, final weighted congestion 1.3144
(``build/dms_top/place/dms_top.place.log``).

Where it overflows: in a scratch session on clock tree 11's database (4 threads), the route
settings' global route (tile masters swapped, resistance-aware, the layer adjustments) with
``-congestion_iterations 0``, so only its first pass, in 1 min 21 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2548364        716435           28.11%            21 /  0 / 24969
  M3             3293396        911507           27.68%             1 / 16 / 2104
  M4             2796126        655231           23.43%            13 /  0 / 20388
  M5             2726829        554877           20.35%             1 /  9 / 903
  M6             5518108       1356667           24.59%            15 /  0 / 41845
  M7             5831004       1064939           18.26%             1 /  7 / 782
  Total         22713827       5259656           23.16%            52 / 32 / 90991

Nine tenths of the overflow is horizontal. The overflow of the report's global cells (37,496 in
all), summed in squares of 50 um, lies in three places: x 300 to 400 um at y 50 to 100 um (8,892) and at y 250 to 300 um (5,583), the
west parts of the east tile column and the lane logic beside them, and x 450 to 500 um, the
band of result pin registers and their multiplexers along the east edge (4,051 at y 250 to
300 um, 2,292 at y 50 to 100 um, 1,704 at y 400 to 450 um). The nets named there are lane
result and dispatch data (``res_data``, ``stage_data_q``, ``disp_data``). Over a tile only M6
and M7 are free to the top, so result bits that cross the east column to their pins run on M6
over the tiles or on M2 and M4 in the channels between them.
The same first pass on the placed databases (no clock tree; scratch, 4 threads) compares
placement 17 with placement 16, whose pin registers and multiplexers were left to the placer::

  placement 16: total overflow 19324 (M2 4441, M4 1818, M6 11167), wire 2,878,375 um
  placement 17: total overflow 64745 (M2 15159, M4 14006, M6 30204), wire 3,117,033 um

Placement 17 has 238,658 um (8%) more wire and 3.4 times the overflow, with 20% more demand on M6.
Which nets make the difference is not read yet. One reading was that the cells that
``flow/top_port_registers.tcl`` moves east with each pin register (the cell on its D pin and the
combinational cells that drive only that cell) take in more of the result path than the hold
multiplexer, so that several wires per result bit cross the east tile column. A scratch session
on placement 17's database does not bear it out: the 1,728 cells beside 864 fixed pin registers
(AO21, OA211, OA21 and NAND2) have 655 inputs driven from more than 100 um west of their
register, 0.76 for each register, where each register's D net would otherwise cross, and 4,097
inputs from nearer. Placement 15's global route (try L, top_cts_7) had no overflow after its
iterations in 51 minutes.

That count took each input's nearest driver, which on a long net is a repair buffer. Read
through the buffer chains, the moved cells did bring two wires a bit from the queue where one would
do (top_place_6).

The database of that stage would be of top_cts_10's tree, which the clock tree stage of 7a96655
replaces; the next route stage runs on clock tree 11.
