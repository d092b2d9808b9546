# Logic tile: settings of the route, ECO and final stages

# routing
# Carries run east-west over two horizontal layers only, and at the M5 stripe
# pairs the M2-M5 via stacks take further M4 tracks, so M4 keeps more of its
# capacity for the global router than the other layers do.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.05 M5 0.25}
# Iterations of the detailed router, then rounds that route again only the
# nets at the markers left (flow/reroute.tcl). The tile routes clean after
# iteration 7 (tile back end 11); the cap of 12 ends a route that does not
# converge. Round 1 routes again the nets that the markers name; round 2, if
# any marker is left, also moves the cells at them.
set droute_end_iterations 12
set droute_repair_rounds 2
# Hold repair at global route aims 6 ps past the tile's own margin, since
# the extracted parasitics read hold at FF below the global route's estimate
# (7.3 ps there, 1.9 ps extracted, tile back end 11); the ECO mends the rest.
set route_hold_margin 12
# The kit has no antenna diode.
set antenna_diode {}

# final
# Every threshold flavour needs its own filler. Decap cells, drawn on M1,
# stay out of a routed block.
set fill_cells {FILLER*_ASAP7_75t_*}
set gds_empty_cells {}
