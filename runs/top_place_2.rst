====================
Top placement, run 2
====================

Run on 2026-12-22 with ``make top-place`` on 8 threads, after the RTL registered the long wires that
run 1 found (record top_place_1). The top's own logic synthesized to 113,376 cells. The tile views
are those of tile placement run 1, rebuilt with the same figures.

Before legalization, ``repair_timing`` closed setup at SS::

       0* | ... |    +0.0% | -147.150 | -134456.5 | -14653.1 | 545 | lane\[0\].u_results.res_pin_q_reg\[54\]/D
    final | ... |    +0.0% |    0.134 | -133550.0 |      0.0 |   0 | lane\[3\].u_results.res_pin_q_reg\[23\]/D

Legalization then undid it. ``detailed_placement -max_displacement {150 80}`` moved repair buffers
that had been inserted over the tile macros out of them, by up to 79.5 um::

    total displacement      94455.6 u
    average displacement        0.7 u
    max displacement           79.5 u

and the figures after placement were::

    cells 120807 (without taps)
    cell area 19137.3 um2
    utilization 25.2% of the core outside macros
    SLVT 11423 of 120807 cells, 9.5%
    setup WNS -190.5 ps, TNS -7626.5 ps at SS
    hold worst slack -14.8 ps, TNS -8760.1 ps at FF

The worst path is a loop inside lane 0's cache, from ``u_replay.held_q_reg[0][22]`` back to itself,
with four wire buffers and a BUFx16f of 135 ps on it, so the lane's logic was spread well beyond its
strip. The next are the top's triangle buffer at the west pins, whose ready takes a round trip
through every lane front (``tri_read_q_reg`` to ``tri_ready_q_reg``, -82 ps), and ``res_ready[2]``
into the lane's pin register (-49 ps). The register-block paths that failed in run 1 now pass.

What follows: keep repair buffers out of the tile macros and legalize before the last timing repair
(flow), give the triangle stream per-lane credits so that no lane's ready reaches the pin logic in
one cycle, and shorten the replay-hold logic in the cache (RTL).

The layout picture of this run is ``dms_top_place_2.png``.
