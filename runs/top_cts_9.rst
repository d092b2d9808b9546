==========================================================================
Top clock tree 9: why the top misses hold, and the SRAMs' clock targets
==========================================================================

Scratch sessions on the databases of the scratch clock tree stage of top_cts_8 (placement 16 on
the RTL of c8ed717, the tile's clock-tree views, ``flow/cts.tcl`` of 135c952): its database after
the tree (``tree.odb``) and before repair (``pre_repair.odb``). Timing is at SS for setup and FF
for hold, on placement parasitics, with the constraints' 5% of derate each way and 8 ps of hold
uncertainty. The top's clock tree stage itself has not run on the routed tile's views: the tile's
route stage had not ended (tile_route_10).

Where the hold misses come from
-------------------------------

Register clock arrivals before repair, early at FF and late at SS (a scratch script)::

  ungated  10,008 registers  FF 208.9 (p10 427.3, p50 442.9, p90 458.9) to 505.9 ps   SS p50 793.7 ps
  gated    16,426 registers  FF 415.2 (p10 426.8, p50 437.9, p90 462.0) to 502.5 ps   SS p50 798.5 ps
  SRAMs    24 clock pins     FF 422.7 (p50 451.4) to 484.3 ps                          SS p50 764.8 ps

The gates' balance holds on average: gated and ungated registers' medians lie 5 ps apart at FF.
The misses come from the clock paths that two registers do not share. The tree's branches part
near the root, so a launch and a capture register share about 70 ps of the about 450 ps of
insertion at FF, and the derate of 5% each way on the rest costs about 40 ps of hold (the common
part's pessimism removal credits 9.2 ps on the worst paths); the spread of arrivals adds the
rest. Two of the worst paths before repair:

- SRAM write data: ``lane[2].u_front.hold_q_reg[1]`` (behind its clock gate, clocked at 421.0 ps)
  to ``lane[2].u_front.u_table_b.u_ram/wd_in[1]``, through one inverter, arrives at 472.7 ps. The
  SRAM's clock is at 538.7 ps late: its driver ``block_clock_buf_30`` sits on the tree net that
  the block clock step chose and drives the SRAM's pin over a wire of 86.1 ps (slew 195.5 ps).
  With the SRAM's 50 ps hold time the slack is -114.9 ps.
- Scan input: ``lane[0].u_results.stage_data_q_reg[119]`` (gated, 424.6 ps) to
  ``lane[2].u_front.hit_stage_data_q_reg[12]/SI``, a direct link between two lanes, against a
  capture clock at 566.5 ps late behind the register tree's three root delay buffers
  (``delaybuf_123`` to ``125``): -116.1 ps.

Scan enable in the hold repair
------------------------------

The stage frees ``scan_en`` for its hold repair so that the scan inputs are timed. Freed, it
reaches the SE pins through a chain of about 80 ``BUFx16f`` buffers in series (named as
repair_design names its buffers, ``load_slew*`` and ``wire*``), and the worst setup slack reads -4,410.9 ps (``scan_en`` to
``u_regs.cfg_rdata_q_reg[27]/SE``). A repair run with the checks from CLK to SE disabled on the
scan flops and clock gates ended where the stage's own had: worst hold -108.9 ps, TNS -81.7 ns
against -82.1 ns, reporting 14,522 hold buffers, where the stage's run had reported 3 for the
same fall of TNS. The chain is not what stops the repair, and the flow keeps the scan enable's
checks as they are. The chain itself is a weak
point of the scan enable, which sign-off holds constant in every mode and so does not time.

The SRAMs' clock targets
------------------------

The block clock step (``flow/block_clocks.tcl``) aimed each SRAM's clock at the registers' mean.
Before repair the SRAMs' inputs missed hold by 14 to 115 ps at FF, while the paths from their
read data had 6 to 153 ps to spare, their inputs at least 99 ps of setup slack and their read data
at least 338 ps (a scratch script). The step now moves each SRAM's target by half the difference
between the two sides' worst hold slack, scaled to SS by the ratio of the register means (1.67),
keeping 30 ps of setup slack on the side that gives time, retaps the SRAMs' drivers as it does the
tiles', and takes a driver back to its first tap where the SRAM's worse side came out worse.

The stage's steps after the tree, run on ``tree.odb`` (a scratch copy of them, 3 threads), first
without that last check (A), then with it (B). The targets moved 47 to 170 ps earlier; the
drivers' retap, within 60 um of each driver, reached within 20 ps of the target for 7 SRAMs in A
(5 in B), and in A one SRAM went 82 ps past its target (``lane[3].u_cache.u_bank1``, 493.7 ps
for 576.0 ps). Run A's worst hold before repair read -181.4 ps with the scan enable held, on a
path that the reports read did not show. In B four of the 24 went back to their first tap. Hold misses before repair, scan enable
free (a scratch script):

.. list-table::
   :header-rows: 1

   * - class
     - top_cts_8
     - A
     - B
   * - register to SRAM write data
     - 2,300, TNS -91.6 ns
     - 1,336, TNS -38.1 ns
     - 1,473, TNS -44.4 ns
   * - register to SRAM address
     - 125, TNS -3.9 ns
     - 49, TNS -1.6 ns
     - 75, TNS -2.7 ns
   * - register to scan input
     - 4,799, TNS -89.4 ns
     - 4,885, TNS -90.1 ns
     - 4,844, TNS -88.7 ns
   * - input port to register
     - 521, TNS -33.1 ns
     - 520, TNS -32.1 ns
     - 521, TNS -31.9 ns
   * - register to register data
     - 1,103, TNS -12.5 ns
     - 1,021, TNS -10.8 ns
     - 1,019, TNS -10.5 ns
   * - all endpoints below 0 ps
     - 8,959, worst -136.6 ps
     - 7,915, worst -181.4 ps
     - 8,037, worst -124.1 ps

Run A's hold repair had not left its first endpoint after 35 minutes and was stopped.

Hold repair in passes
---------------------

The stage's repair sequence (repair_design, setup repair, hold repair with the scan enable free)
on top_cts_8's ``pre_repair.odb`` (a scratch script, 3 threads), with the hold repair called
again while it gains (``flow/top_hold_repair.tcl``)::

  setup repair: -103.7 ps on 1,871 endpoints to -91.1 ps (RSZ-0062)
  Found 10336 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  hold repair pass 1: worst slack -102.0 ps, TNS -82052.4 ps at FF
  Found 4077 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2111 hold buffers.
  hold repair pass 2: worst slack 3.0 ps, TNS 0.0 ps at FF

The second call met the stage's 3 ps margin on every endpoint, the scan inputs included. The
first call reports 3 hold buffers although its TNS fell from -232.5 ns to -82.1 ns; what it
changed was not looked into. Setup after the hold repair was not read with the scan
enable held (the probe read -4,369.7 ps with it free, the scan enable's chain).

The stage's repair sequence, as ``flow/cts.tcl`` runs it with the hold repair in passes, on run
B's ``pre_repair.odb`` (a scratch copy of the stage's lines, 6 threads)::

  after the tree's legalization: setup -734.6 ps, hold -124.1 ps
  setup repair: 1,966 endpoints, -95.5 ps after legalization (RSZ-0062)
  Found 9769 endpoints with hold violations.
  hold repair pass 1: worst slack -65.6 ps, TNS -9012.4 ps at FF
  Found 994 endpoints with hold violations.
  hold repair pass 2: worst slack 3.0 ps, TNS 0.0 ps at FF
  after legalization of the hold buffers: setup -95.1 ps, hold -0.7 ps
  final: setup WNS -98.6 ps, TNS -14478.4 ps at SS, hold worst slack -25.3 ps, TNS -146.2 ps at FF
  cells named hold*: 21173, instances 169075

With the SRAMs' clocks moved, the first pass left TNS at -9.0 ns against -82.1 ns, and the second
met the margin. The stage's last setup repair and its legalization then took hold back to
-25.3 ps on a few endpoints (TNS -146.2 ps), and setup stands at -98.6 ps, from 1,966 endpoints
before repair, the worst on the result pin registers (``lane[*].u_results.res_pin_q_reg``).
These are figures on the tile's clock-tree views and placement parasitics; the stage has not run
on the routed tile's views. On the database after the repairs (a scratch session), 376 endpoints
miss setup at SS, 346 of them from the ``res_ready`` inputs to the result pin registers
(``lane[*].u_results.res_pin_q_reg[*]/D``, worst -98.6 ps), the family that read -4.8 ps at
placement with ideal clocks; the rest are in the lane caches (fill request address and lane,
slot tags, worst -34.3 ps).

The flow takes both changes (``flow/block_clocks.tcl`` and ``flow/top_hold_repair.tcl``, sourced
by the clock tree stage and by the top's route, ECO and final settings).
