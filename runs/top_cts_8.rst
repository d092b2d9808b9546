===================================================================================
Top clock tree 8: placement 16 on the tile's clock-tree views, and where hold fails
===================================================================================

``make top-place`` on 321c009 (4 threads), with the tile's views from its clock tree stage
(``views_place``, e7142e3): the top's synthesis on the repaired RTL (113,712 cells with the SRAMs
and tiles, Yosys' count), floorplan and grid in a few minutes, placement in about 50 minutes.
Timing is at SS for setup and FF for hold, with ideal clocks at placement.

Placement 16
------------

``build/dms_top/place/place.txt``::

  cells 123494 (without taps)
  cell area 19644.4 um2
  utilization 23.1% of the core outside macros
  SLVT 7954 of 123494 cells, 6.4%
  setup WNS -4.8 ps, TNS -9.4 ps at SS
  hold worst slack -23.7 ps, TNS -9521.2 ps at FF

The worst setup path is the same family as placement 15's (``res_ready[3]`` to lane 3's result
pin registers), now at -4.8 ps against -131.1 ps. ``signoff run --early`` on the placed database
passes placement, exceptions, constrained and sdc (run in a scratch clone whose tile views were
the clock-tree views, since the final ones did not exist).

A scratch clock tree stage
--------------------------

The clock tree stage (``flow/cts.tcl`` with the stage's settings, 4 threads) ran in a scratch
folder on placement 16 with the tile's clock-tree views, since the routed tile's views did not
exist yet::

  gated registers: 16426 under 503 gates; ungated: 10008, mean arrival 786.3 ps at SS
  tree delay buffers, round 1: 73 bypassed; gated registers -69.2 to 207.9 ps, median 5.2 ps
  tree delay buffers, round 2: 19 bypassed; gated registers -89.2 to 146.5 ps, median -6.5 ps
  tree delay buffers, round 3: 9 bypassed; gated registers -81.2 to 108.5 ps, median -22.0 ps
  gated registers' mean arrival against the ungated mean: -17.6 to 105.2 ps, median 4.0 ps
  port clocks, clk: registers on port paths -20.0 to 56.0 ps off the mean, 170 beyond 20 ps

After the tree's legalization setup read -740.2 ps and hold -136.6 ps. Setup repair took 1,872
endpoints to -92.4 ps (``RSZ-0062``); hold repair took -136.6 ps on 10,327 endpoints (TNS -232.2
ns) to -108.9 ps (TNS -81.8 ns) and stopped with ``RSZ-0064`` at +0.6% of area. The stage then
stopped at its figures::

  Error: cts.tcl, 250 couldn't open "_30da5c52a3550000_p_odb__dbNet/cts.txt": no such file or directory

``flow/balance_clock_gates.tcl`` is sourced at the stage's top level, and its delay-buffer bypass
(e33ede7) kept each buffer's output net in ``out``, the stage's output folder. It had not run as
a stage before. 135c952 renames those variables; the stage wrote neither figures nor database.

The worst skews in the stage's report: setup, from ``lane[0].u_front.bus[1].beat_q_reg[1]`` at
883.8 ps to the clock pin of ``lane[0].tile[1]`` at 390.6 ps (509.3 ps); hold, from the clock pin
of ``lane[2].tile[1]`` at 273.6 ps to ``lane[2].u_results.stage_data_q_reg[171]`` at 567.9 ps at
FF (-318.3 ps), a gated register of the results stage about 97 ps later than the registers' mean.

Where hold fails
----------------

The same steps again (3 threads) up to the tree's legalization, with the database written before
any repair, then in a scratch session at FF with scan enable free, every endpoint below 0 ps
(8,959) by the kind of its start and end:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - TNS (ns)
     - worst (ps)
   * - register, SRAM write data
     - 2,300
     - -91.6
     - -114.9
   * - register, scan input
     - 4,799
     - -89.4
     - -116.1
   * - input port, register data
     - 521
     - -33.1
     - -97.6
   * - register, register data
     - 1,103
     - -12.5
     - -60.9
   * - register, SRAM address, chip enable and write enable
     - 144
     - -4.2
     - -81.6
   * - input port, scan input and scan enable
     - 79
     - -1.5
     - -97.9
   * - tile result data, register data
     - 13
     - -0.1
     - -24.4

Of the register endpoints, 3,644 scan inputs and 1,148 data inputs are on gated registers. So
hold at the top is not one cause: the SRAMs' write data, whose hold the SRAM view sets high, is
the largest share of TNS, the scan chains the largest share of endpoints, and the port registers
behind late gates most of the input ports' misses. Why the hold repair stops (``RSZ-0064``) has
not been read on a path; 743 endpoints still missed setup when it ran.

Not run: the stage on the routed tile's views, the route stage, and any repair of these classes.
The picture of placement 16 was written with the top's commands of `make pictures`, with the tile's clock-tree LEF (`build/dms_tile/views_place`) in place of the final one, which did not exist yet.

A probe of the hold repair
--------------------------

On the same pre-repair database in a scratch session, ``repair_design`` and the setup repair as in
the stage (-91.1 ps), then the stage's hold repair with ``-verbose``: it took one endpoint an
iteration, 10,336 iterations in all, and ended with ``RSZ-0064`` at -108.9 ps and TNS -82.1 ns
(from -136.6 ps, TNS -232.5 ns). The worst endpoint got one hold buffer early in the pass and was
not visited again::

  lane[0].u_results.stage_data_q_reg[119]/QN (SDFHx1)   launch clock 424.6 ps at FF, gated (stage gate of lane 0)
  hold42232/Y (BUFx2_ASAP7_75t_R)
  lane[2].u_front.hit_stage_data_q_reg[12]/SI           capture clock behind delaybuf_123 to delaybuf_125

So one pass of the repair mends each endpoint only in part, and the scan chain links registers of
different lanes whose clocks differ by the tree builder's delay buffers on register branches.
Further passes and the chain's order have not been tried.
