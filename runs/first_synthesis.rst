===============
First synthesis
===============

Run on 2026-12-22 with ``make tile-synth top-synth`` (Yosys, ASAP7 SS Liberty, RVT and LVT with SLVT
allowed, flops without a scan twin excluded, clock gates mapped to ICGx1). The tile was synthesized
alone and the top with ``dms_tile`` as a black box and its 24 SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - SLVT share
     - estimate in the plan
   * - dms_tile
     - 39,608
     - 7,852
     - 5,645
     - 12.4%
     - 26,000 cells, 3,000 um2
   * - dms_top (own logic)
     - 104,761
     - 23,178
     - 14,064
     - 14.6%
     - 19,000 cells

The tile's flops are the three hits whose position and normal state are held across the fetch,
eleven result entries of 216 bits and the pin and return registers. The top's are mostly in the lane
caches (10,592 over four lanes: tags, replay queue, return pipeline) and the lane front ends (7,528:
dispatch buses, table holding registers, hit queue).

Decision: ``TILES_PER_LANE`` stays 3. With three tiles a lane the block comes to
12 x 39,608 + 104,761 = 580,057 cells, and with four to at least 738,489. Three is the nearer to the
331,000 of the requirements. Both are well above it, so the sizes of the specification were derived
again from this count (Cuenca-DMS Specification, Size and Floorplan), not padded or cut. The tile is
inside its ceiling of 52,000 cells. The top's own logic is 2.8 times the 38,000 of the
specification's limit, so the size check fails and stays open.

After the register stages added for the first top placement (record top_place_1), the top's own
logic came to 113,376 cells (SLVT 14.5%).
