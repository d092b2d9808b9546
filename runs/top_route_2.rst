==========================================================================
Top global route 2: the first route stage on a clock tree, and the port budgets' reference
==========================================================================

Readings on 2026-12-25 in scratch sessions of OpenROAD at 1 or 2 threads, on the database of the
top's clock tree try I (``flow/cts.tcl`` on the scripts of 8432fca, top_cts_6), with the tile's
early views. None of them is a flow stage. Timing is at SS for setup and FF for hold.

Route stage on try I
--------------------

``flow/route.tcl`` as the top's route stage runs it (settings of 52fe841, with the tiles' block-level
M5 obstruction for global routing, top_route_1), pointed at a scratch folder::

  global route: 0 global cells over capacity
  global route: setup WNS -361.0 ps, TNS -305945.0 ps at SS, hold worst slack -88.2 ps, TNS -87700.5 ps at FF

- The global route needed 30 of its 50 extra congestion iterations, about 95 minutes at
  2 threads, and took the non-default rule off some clock nets on the way (GRT-0273, for example
  ``clknet_0_lane[2].u_front.bus[2].bus_clk_split2``).
- ``repair_design`` then took about 50 minutes: 735 slew and 19 capacitance violations, 167 cells
  resized, 914 buffers in 628 nets.
- Setup repair started at -277.6 ps on 3,010 endpoints. The session was stopped there, since its
  port budgets counted from the wrong register (below).
- The same stage again with the fix below (the constraints read after each estimate), started
  from the same database: the global route as before, then::

    global route: setup WNS -357.1 ps, TNS -249772.0 ps at SS, hold worst slack -88.2 ps, TNS -104059.2 ps at FF

  Its paths were not read. The probe below, with two congestion iterations, read -220.4 ps, so
  most of the loss at the stage's global route comes with the extra congestion iterations; which
  nets they lengthen is still to be read.

Global route probe
------------------

The same database, the constraints read as the route stage reads them (right after the
database), then the placement estimate, then a global route with two congestion iterations and
its parasitics::

  placement estimate: setup WNS -229.2 TNS -98719.0 SS; hold WS -93.8 TNS -81468.9 FF
  global route estimate: setup WNS -220.4 TNS -135734.2 SS; hold WS -89.4 TNS -88054.3 FF

The registers' clock arrivals (the port budget helper's measure, midway between early and late)
against their mean, 26,385 register clock pins:

.. list-table::
   :header-rows: 1

   * - corner, parasitics
     - mean
     - min
     - 10%
     - median
     - 90%
     - 99%
     - max
   * - SS, placement
     - 792.8
     - -56.1
     - -23.7
     - -6.8
     - +34.6
     - +94.5
     - +163.8
   * - SS, global route
     - 814.4
     - -52.9
     - -22.7
     - -3.9
     - +25.5
     - +79.2
     - +119.2
   * - FF, placement
     - 497.5
     - -38.0
     - -18.6
     - -7.1
     - +30.9
     - +65.1
     - +97.9

Against the mean, a register moved by -18.1 to +23.9 ps (1% and 99%) from the placement
estimate to the global route's parasitics, so the global route does not skew the tree further.

The port budgets' reference register
------------------------------------

The worst path at global route, ``res_ready[3]`` to ``lane[3].u_results.res_pin_q_reg[45]/D``,
-220.4 ps: the input delay of 400 ps counts from the clock arrival at
``lane[0].u_cache.ret_data_reg[100]/CLK``, 940.8 ps late at SS, while the capturing register's
clock arrives at 752.0 ps. The constraints take as reference the register nearest the clock's
mean arrival at every corner (``at_mean_arrival``), and every stage reads them right after its
database, when no net has parasitics yet. The clock tree stage reads them again after the tree,
but before gate balance, the tiles' and SRAMs' clock drivers and the port registers' balance, and
with no parasitics on the tree's nets.

A probe on the same database reads the constraints once without parasitics, then again after the
placement estimate::

  reference before parasitics: lane[0].u_cache.ret_data_reg[100]/CLK
  SDC read before parasitics: setup WNS -229.2 TNS -98719.0 SS; hold WS -93.8 TNS -81468.9 FF
  reference with parasitics: lane[1].u_cache.data_q_reg[136]/CLK
  SDC read again with parasitics: setup WNS -134.4 TNS -23325.3 SS; hold WS -97.7 TNS -99227.3 FF
  clk,lane[1].u_cache.data_q_reg[136]/CLK ss late 843.236511
  means ss 7.927908255698871e-10 ff 4.974957627215642e-10

So at the placement estimate 95 ps of the worst slack (-229.2 against -134.4 ps) and 75 ns of
the TNS came from the choice of the reference register, and the route stage's repair would have repaired against budgets that
sign-off, which reads the constraints with its parasitics, does not use. Hold TNS at FF is
18 ns worse with the right reference, since the port paths' hold budget moves the other way.

Fix
---

- ``flow/block_clocks.tcl`` (the top's clock tree stage): once the port registers are balanced,
  the parasitics are estimated and the constraints read again, so that setup and hold repair count
  the budgets from the register nearest the mean of the finished tree. The stage prints the
  references it took; the list holds the earlier reading's choice as well, since the helper's
  record of choices is not cleared in between.
- ``flow/settings/dms_top.route.tcl`` (the top's route and ECO stages): every estimate of
  parasitics is followed by a new reading of the constraints.
- ``flow/eco.tcl`` (both levels): the constraints are read after the route stage's parasitics.
- Not changed: the tile's clock tree and route stages (``flow/cts.tcl``, ``flow/route.tcl``), whose
  stamps a change would void while the tile's route stage runs. How far the tile's reference
  register moves was not probed; its ECO stage reads the constraints after the parasitics.

Gate balance: the tree builder's delay buffers (not taken)
----------------------------------------------------------

In try I, 98 of the 512 clock gates clock their registers more than 30 ps after the ungated
registers' mean, up to +174.9 ps (lane 2's result entry gates), and 491 gates have the tree
builder's delay buffers (``delaybuf_*``) on their way from the root: the tree builder balances its
tree of gates against the registers' tree with them, reckoned from its own estimate of each
gate's subtree. Lane 0's front-end and cache gates, about 60 at +100 to +130 ps, had up to 220 ps of
such buffers below the root's branch.

A scratch copy of ``flow/balance_clock_gates.tcl`` first took out, for each gate later than half
a buffer, the tree builder's delay buffer nearest the gate on its way, where no register and at
most a quarter of the gates hang below it, then ran the rounds as before. Replayed on the tree
database of try J (below; the SRAM clock drivers of b68fe8a):

.. list-table::
   :header-rows: 1

   * - after the tree's steps, before repair
     - try J's stage
     - with the removal
   * - delay buffers taken out
     - 0
     - 65 in 3 passes (188, 115, 82 gates late)
   * - gate buffers added
     - 398 + 7
     - 743 + 22
   * - gated registers' means against the ungated mean
     - -13.5 to +168.8 ps, median +6.6
     - -15.9 to +145.0 ps, median +3.3
   * - registers on port paths beyond 20 ps
     - 173 (up to +89.9)
     - 286 (up to +90.8)
   * - worst setup / hold (placement estimate)
     - -636.9 / -193.9 ps
     - -626.2 / -183.4 ps

Not taken: the worst gate improved by 24 ps and the port registers got worse. The gates left late
(78 beyond 20 ps) hang from the gate tree's leaf buffers through long wires (for the worst,
110 um from ``clkbuf_4_15_0_clk`` to ``clkbuf_leaf_58_clk`` and 73 um on to the gate), which the
removal can't shorten. A tree built with ``-no_insertion_delay`` (no such buffers at all) put every
gate late: +50.3 to +286.9 ps, median +105.5.

Try J
-----

``make top-cts`` on 52fe841 (the SRAM clock drivers of b68fe8a), 4 threads, was stopped in hold
repair once the reference register's cause was found, since its repair counted from the old
reference. From its log: gate balance -13.5 to +168.8 ps; tiles' clock pins 465.8 to 504.6 ps
for a target of 478.1 ps; SRAM clock pins 759.5 to 862.3 ps against a register mean of 779.4 ps;
173 port registers beyond 20 ps (-20.0 to +89.9 ps); before repair setup -636.9 ps and hold
-193.9 ps; setup repair from -135.9 ps (1,874 endpoints) to -121.0 ps (1,148 endpoints); hold
repair started at -193.9 ps on 9,913 endpoints.

Try K
-----

``make top-cts`` on 1a5c3b4's scripts (the constraints read again at the end of the clock steps),
4 threads, about 3 h 15 min, stamped. The tree and its steps up to the port registers are those of
try J (gate balance -13.5 to +168.8 ps, 173 port registers beyond 20 ps, up to +89.9 ps), and so
is the worst slack before repair (-636.9 ps setup, -193.9 ps hold), which lies on paths inside
the top. Then, from the stage's log and ``build/dms_top/cts/cts.txt``::

  setup repair:  -151.253 ps, 1,938 endpoints  ->  -134.583 ps, 497 endpoints
  hold repair:   -193.942 ps, 9,904 endpoints, TNS -237431.4 ps
                 ->  -118.617 ps, TNS -18301.9 ps, 22,524 hold buffers (+1.0% area), RSZ-0064
  setup repair:  -135.061 ps, 769 endpoints  ->  -141.466 ps, 558 endpoints, RSZ-0062

  cells 152954 (without taps), SLVT 7.1%
  setup WNS -141.5 ps, TNS -24001.6 ps at SS
  hold worst slack -86.2 ps, TNS -17196.7 ps at FF
  clk at SS: register arrival 736.7 to 956.6 ps, mean 796.6 ps, skew 219.9 ps
  clk at FF: register arrival 459.5 to 595.4 ps, mean 499.6 ps, skew 135.8 ps

Against try I (top_cts_6): hold TNS at FF from -105.4 to -17.2 ns and the worst hold from
-110.4 to -86.2 ps, for 22,524 hold buffers against 2,729; setup -141.5 ps against -112.7 ps,
TNS -24.0 ns against -11.6 ns. The two count from different reference registers, so the setup
figures are not like for like: try I's was chosen on the tree without parasitics. The worst setup
paths (lane 2's result pin registers) were not read in this try. The route stage on this
database has not run.
