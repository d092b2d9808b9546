=================================================================
Top RTL 1: ARVALID in reset, reads cut by a core reset, fill rate
=================================================================

Three faults of the top's RTL, each with a bench check that fails on the RTL of 730cc00 and passes
on c8ed717, and a fourth in the hand-off target. The tile's RTL is not touched.

ARVALID during a core reset
---------------------------

The reader took its reset from ``dms_reset_sync``, two flops after ``rst_n``, so with an AR held
by a low ``axi_arready`` the port kept ``axi_arvalid`` high at the first three edges that sampled
``rst_n`` low. AMBA AXI wants a manager's ARVALID low during reset. ``axi_arvalid`` is now the
reader's valid gated by ``rst_n`` itself, one gate inside the reset's existing bound of one core
period. The bench checks ``axi_arvalid`` at every edge that samples ``rst_n`` low, in every run,
and core_reset holds an AR with ``axi_arready`` low and drops ``rst_n`` at a falling edge for 8
cycles. On 730cc00::

  ERROR cycle 171: axi_arvalid high at edge 1 of a core reset
  ERROR cycle 172: axi_arvalid high at edge 2 of a core reset
  ERROR cycle 173: axi_arvalid high at edge 3 of a core reset

The bench drops ``rst_n`` at a clock edge in its other resets, and Verilator let processes of that
edge see the new ``rst_n`` before the gated ``axi_arvalid``; the check samples both through a
clocking block, which takes them from before the edge.

A register read cut by a core reset
-----------------------------------

A core reset cleared ``core_ack_q`` after the configuration side's first synchronizer flop had
caught it. The configuration side then took ``core_rdata_q`` at the acknowledge's rise, while the
core, out of reset with the request still high, performed the read again and rewrote
``core_rdata_q`` with no relation to that capture. The core's half of the handshake (request
synchronizer and acknowledge register) now takes no core reset, follows the request, and starts no
access while the core is in reset, so an access is performed once.

``dms_regs`` has two assertions: ``core_rdata_q`` holds from the ``cfg_clk`` edge before a capture
to the edge after it. The core_reset run cuts 215 MISS_COUNT reads with a core reset that starts
in each ``clk`` cycle 0 to 43 after the request, 8, 12, 16, 20 or 24 cycles long; one held miss
makes the counter read 1 before the reset and 0 after, and each read must return one of them. On
730cc00 the first assertion stops the run::

  [9313000] %Error: dms_regs.sv:236: Assertion failed in dms_top_tb.dut.u_regs

and with the run let go on, 59 of the 215 reads rewrite the data within a ``cfg_clk`` period of
the capture (17 before it, 42 after). On c8ed717 no assertion fails, and 205 reads return 1 and 10
return 0.

Fill beats at one a cycle
-------------------------

A lane's fill credit spent in cycle t was back in the reader's count at edge t+3, and each lane
had two, so one lane's beats went through in two cycles of three. Each lane now has three. The
thrash run gives lane 0 alone six fills (96 beats) held back by the memory, then offers them back
to back and wants ``axi_rready`` high in every cycle after the first four. On 730cc00::

  lane 0 took 96 R beats in 142 cycles
  axi_rready low in 46 of 138 cycles

and on c8ed717 96 beats in 96 cycles. thrash used to require that ``axi_rready`` held back at
least one beat, which three credits no longer allow; it now requires that none is held back
(730cc00: 4,942 held back).

Bench figures
-------------

``signoff run signoff/dms_top.toml --only lock,design,bench,coverage,mutants`` on 321c009 (the
tests merged):

.. list-table::
   :header-rows: 1

   * - item
     - 730cc00
     - 321c009
   * - runs passing
     - 12 of 12 (old checks)
     - 12 of 12
   * - core_reset cycles
     - 7,709
     - 28,051
   * - coverage, lines and branches
     - 100%, 100%
     - 100% of 1,095, 99.7% of 362
   * - mutants, general and control
     - 30 of 30, 20 of 20
     - see below

The branch not reached is the reader's skid buffer read (``dms_axi_reader.sv``, the head taken from
the buffer): with three credits a beat never waits there, so no legal traffic reaches it.

Weaknesses of the new checks: the read assertions compare values, so a rewrite with the same value
passes; the sweep takes 5 of the 17 reset lengths (failures on 730cc00 showed at all five); only the
directed reset in core_reset drops ``rst_n`` between edges; the rate check exercises one lane alone
(thrash's no-beat-held check covers the lanes interleaved). Gate-level simulation has not run on
these changes.

Hand-off SPEF
-------------

``make views`` copied the route stage's SPEF beside the final netlist, which ``flow/final.tcl``
writes from the ECO's database (the stitched tile's ECO added or changed 16 cells and routed 32
nets, tile_route_9). The target now extracts each level's final database with
``scripts/extract_spef.tcl``, as flat timing does (51d39b8). It has not run to its end yet, since
neither level has a final database on the current sources.
