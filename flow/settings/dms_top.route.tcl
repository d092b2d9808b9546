# Control top: settings of the route, ECO and final stages

# routing
# Global routing sees the tiles' M5 obstruction as a block-level one
# (flow/top_tile_masters.tcl).
source flow/top_tile_masters.tcl
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.2 M6 0.1 M7 0.1}
# Iterations of the detailed router, then rounds that route again only the
# nets of the markers left (route.tcl). The tile of 6049238 reached one
# violation at iteration 12 and kept it to iteration 53.
set droute_end_iterations 20
set droute_repair_rounds 3
# The kit has no antenna diode.
set antenna_diode {}

# final
# Every threshold flavour needs its own filler. Decap cells, drawn on M1,
# stay out of a routed block.
set fill_cells {FILLER*_ASAP7_75t_*}
set gds_empty_cells {fakeram.*}
