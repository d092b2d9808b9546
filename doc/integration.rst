============================
Cuenca-DMS Integration Notes
============================

Cuenca-DMS is delivered as one hard macro, ``dms_top``, which contains twelve placements of the
hardened logic tile ``dms_tile`` and 24 SRAM macros. The chip places it once per cluster, next to the
traversal unit on its west edge and the intersection unit on its east edge. These notes cover what
the chip must supply around the macro and which views exist for it. The ports and their protocols
are specified in the Cuenca-DMS Interface, and the function and floorplan in the Cuenca-DMS
Specification.

The die is 483.9 x 480.1 um after the first placement. Signals are routed on M1 to M7 and the supply
mesh is on M8 and M9. Pins are on M6 on the west and east edges and on M7 on the north and south
edges. The north-east corner of 40 x 40 um holds no cells and no signal routing, so the cluster's
thermal sensor and process monitor can be placed there. All sizes are estimates until the clock tree
and routing exist.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.0 ns, 10 ns in shift
     - core clock of the cluster, also the clock of the AXI interface and the stream ports
   * - ``cfg_clk``
     - 10 ns
     - register port clock, asynchronous to ``clk``

Both clocks enter at their pins unchanged, and the design neither divides nor generates a clock.
The design was timed with 30 ps of setup and 8 ps of hold uncertainty on each clock and 5% on-chip
variation, so skew and jitter at the pins beyond that uncertainty are not covered. The insertion
delay inside the macro is not known until the clock tree is built, so the chip cannot
balance against it yet. In scan shift both clocks run at 10 ns.

Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (register port) are low active and may be driven asynchronously,
alone or together, at any time. Each passes through a two-flop synchronizer inside the macro, so no
reset-tree timing is needed at the chip level. ``rst_n`` must be low for at least 8 ``clk`` cycles
and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles. The behaviour at the ports during each reset is
given in the Cuenca-DMS Interface, Resets at the ports.

Shared AXI reset
----------------

``rst_n`` is also the reset of the AXI interface, and AMBA AXI gives both ends of an interface one
reset. The fabric's end of the design's AXI port must therefore be reset by ``rst_n`` itself, or by a
reset that is asserted whenever ``rst_n`` is and held at least as long. Otherwise a core reset in the
middle of a fill leaves beats on their way that the design, once out of reset, would write into the
wrong cache slot.

``axi_arvalid`` is gated by ``rst_n`` itself, so it is low at every ``clk`` edge at which ``rst_n``
is sampled low, as AMBA AXI requires, and stays low until at least two edges after ``rst_n`` is
sampled high again. ``rst_n`` therefore has a path to ``axi_arvalid`` through one gate, timed
within the bound of one core period that the constraints give the reset. ``axi_rready`` is low from
the fifth ``clk`` edge of a reset at the latest, while the reset passes the synchronizer, until at
least two edges after ``rst_n`` is sampled high again. The AR channel has no lock,
cache, protection, QoS, region or user signals, and the fabric's inputs for them are tied to a
normal, non-exclusive data read.

Port timing
===========

Every data port is registered next to its pin, except ``axi_arvalid`` (Shared AXI reset). The table gives the share of the cycle that the chip
takes outside the macro, as input and output delay against the port's clock, with the driver and
load that the macro was timed with.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - ports
     - clock
     - outside share
     - driver and load
   * - ``hit_*``, ``tri_*``
     - ``clk``
     - 400 ps
     - BUFx4 driver, 5 fF
   * - ``res_*``
     - ``clk``
     - 400 ps
     - BUFx4 driver, 5 fF
   * - ``axi_*``
     - ``clk``
     - 550 ps
     - BUFx4 driver, 10 fF on the outputs
   * - ``reg_*``
     - ``cfg_clk``
     - 4 ns
     - BUFx4 driver, 5 fF
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 500 ps
     - BUFx4 driver, 5 fF
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous
     - one core period to the synchronizer, no hold check

The functional ports keep these budgets in scan shift. The register port's address and data are
held stable by the protocol from request to acknowledge, so they cross into ``clk`` without
synchronizers and need no timing between the two clocks at the chip level.

The logic tile
==============

``dms_tile`` is hardened once and placed twelve times inside ``dms_top``, in three-tile stacks, one
per lane. It is not seen at the chip's level, but it stays a separate block in the hierarchy for
timing, LVS and the merged layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - property
     - value
   * - die
     - 157.6 x 64.8 um, orientation R0 in every placement
   * - pins
     - 461 inputs on the north edge and 317 outputs on the south edge, on M5
   * - routing
     - signals on M1 to M5, supply rails on M1 and M2, supply stripes and pins on M5
   * - port budget
     - 700 ps of the cycle outside the tile and 300 ps inside, on every port
   * - static drop
     - 1% of the supply inside the tile, 2% in the top above it

Every tile port has a register at its pin on both sides of the boundary, except ``clk`` and
``scan_en``. ``dms_top`` routes over the tiles on M6 and M7 and connects its mesh to their M5
supply pins.

Scan
====

The macro has 16 scan chains, shifted at 100 MHz with ``scan_en`` high and ``test_mode`` held high
for the whole test. ``scan_en`` is not registered. It reaches the scan flops' select inputs and the
clock gates' test enables through a buffer tree built at placement. Each tile has four chains in ``clk``, of up to 1,963 flops each.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - chain
     - clock
     - contents
   * - 4k + c, k = 0 to 2
     - ``clk``
     - chain c of tiles 0, 1 and 2 of lane k, in that order
   * - 12 + j, j = 0 to 2
     - ``clk``
     - chains 0 to 3 of tile j of lane 3, in that order
   * - 15
     - ``cfg_clk``
     - the ``cfg_clk`` registers only, through no tile

Chains 0 to 14 have a pin register and one more stage at each end, and chain 15 a pin register at
each end. The flow adds the top's own ``clk`` registers to chains 0 to 14, about 1,550 to each at the
first synthesis, and the 47 ``cfg_clk`` registers to chain 15. Chains 0 to 11 then hold about 7,400
flops and chains 12 to 14 about 9,400, so a full load takes about 94 us at 100 MHz. The chains are
stitched by location in a later step of the flow, and the order of the top's own registers in them
is not yet fixed.

Register map
============

The register map is given in the Cuenca-DMS Interface, Register map. The ID register reads
0x444D5301, and CONFIG reads 0x000B1043 for three tiles per lane. The design does not snoop, so
software writes CTRL.INVALIDATE after it changes texture memory and waits until
STATUS.INVALIDATE_BUSY reads 0 before it sends hits that must see the new data.

Hand-off views
==============

The flow has reached placement at both levels. The views below exist as build outputs of the flow
and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - view
     - state
     - notes
   * - RTL and constraints
     - exists
     - both levels, functional and scan shift modes
   * - ``dms_tile`` LEF
     - exists
     - abstract of the placed tile, used by the top's floorplan
   * - ``dms_tile`` Liberty, SS, FF and TT
     - exists
     - from placement parasitics and ideal clocks, estimates
   * - placed netlists
     - exists
     - both levels, before clock tree and routing
   * - layout pictures
     - exists
     - both placements
   * - clock tree and routed databases
     - not yet
     - both levels
   * - GDS
     - not yet
     - both levels, the top with the tile and SRAM layouts merged
   * - ``dms_top`` LEF and Liberty (SS, FF)
     - not yet
     - the chip's views of the macro
   * - routed netlists and SPEF
     - not yet
     - both levels
   * - scan-chain definitions
     - not yet
     - after the chains are stitched
   * - power and static drop results
     - not yet
     - waits for the tile's power from the workload activity

The first placement of the top, before the last RTL changes, failed setup by 97.6 ps at the slow
corner and hold by 13.6 ps at the fast corner before hold repair. The top's own logic is also above
the specification's cell ceiling. Both are open, and the figures in these notes will change with the
routed design.
