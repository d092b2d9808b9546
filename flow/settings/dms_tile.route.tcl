# Logic tile: settings of the route, ECO and final stages

# routing
# Carries run east-west over two horizontal layers only, and at the M5 stripe
# pairs the M2-M5 via stacks take further M4 tracks, so M4 keeps more of its
# capacity for the global router. At 0.15 the tile of 6049238 overflowed in 43
# global cells, 34 of them on M4, all in one column near x = 90 um under the
# north edge, while M5 carried 9% of its capacity (GRT-0704 proposed 0.02).
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.05 M5 0.25}
# Iterations of the detailed router, then rounds that route again only the
# nets at the markers left (flow/reroute.tcl). The tile of 6049238 reached one
# violation at iteration 12 and kept it to iteration 53, and the stitched tile
# kept one from iteration 12 to 16 (tile back end 3); an iteration took 15 to
# 52 minutes at 10 threads in tile back end 5, so the cap is 12. Each round
# starts again from the router's first iteration over the whole tile (16
# minutes at 8 threads, tile back end 10). Round 1 routes again the nets
# that the markers name; round 2, if any marker is left, also moves the
# cells at them.
set droute_end_iterations 12
set droute_repair_rounds 2
# Hold repair at global route aims 6 ps past the tile's own margin. The
# extracted parasitics read the worst scan inputs 11 ps below the global
# route's estimate (+5.4 ps there, -5.6 ps extracted, tile back end 8); half
# of that gap is taken here, where buffers are placed among unrouted cells,
# and the ECO mends the rest with few buffers.
set route_hold_margin 12
# The kit has no antenna diode.
set antenna_diode {}

# final
# Every threshold flavour needs its own filler. Decap cells, drawn on M1,
# stay out of a routed block.
set fill_cells {FILLER*_ASAP7_75t_*}
set gds_empty_cells {}
