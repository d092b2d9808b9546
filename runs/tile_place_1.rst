=====================
Tile placement, run 1
=====================

Run on 2026-12-22 with ``make tile-place`` on 4 threads (synthesis 1.5 min, floorplan 20 s, power
grid 20 s, placement 2.5 min). The die is 157.6 x 64.8 um (2.43:1), with the core sized so that the
synthesized area fills 58% of it. Inputs are on the north edge and outputs on the south, each bus in
bit order from the west. The register-slot script fixed 2,234 position, normal and height pipeline
registers in 20 bit-sliced columns before global placement.

From ``build/dms_tile/place/place.txt``::

    cells 40055 (without taps)
    cell area 6392.6 um2
    utilization 65.7% of the core outside macros
    SLVT 3023 of 40055 cells, 7.5%
    setup WNS 0.0 ps, TNS 0.0 ps at SS
    hold worst slack -0.4 ps, TNS -4.2 ps at FF

The worst setup path (+9.0 ps) runs from ``dsp_product_s22_q`` through the rounding, add and
saturation of the displacement into the result entries (fan-out up to 24). Registering the displaced
position before the entry write would relieve it if the clock tree takes the margin.

An earlier attempt left ``scan_en`` free during placement. Its 7,632 loads then became 1 GHz paths
and set WNS to -759 ps, so ``scan_en`` keeps its case analysis in placement and is freed only around
``repair_design``, which buffers it.

Scan chains are not stitched yet (flops are swapped to SDFH after the floorplan), and there is no
clock tree, hold repair or routing. The layout picture is ``dms_tile_place.png``.
