# Control top: settings of the route, ECO and final stages

# routing
# Global routing sees the tiles' M5 obstruction as a block-level one
# (flow/top_tile_masters.tcl).
source flow/top_tile_masters.tcl
# Hold repair runs in passes (flow/top_hold_repair.tcl).
source flow/top_hold_repair.tcl
# The port budgets count from the register nearest the clock's mean arrival
# (the constraints' at_mean_arrival), which is only that register once the
# wires have parasitics: a stage reads its constraints right after its
# database, with none. On the database of the top's clock tree try I that
# took a register 103 ps late at SS as the reference, and setup read
# -229.2 ps against -134.4 ps with the constraints read once parasitics
# were estimated (runs/top_route_2.rst). So at the top each estimate of the
# parasitics is followed by a new reading of the constraints.
if {[info commands top_estimate_parasitics] eq {}} {
  rename estimate_parasitics top_estimate_parasitics
  proc estimate_parasitics {args} {
    uplevel 1 [list top_estimate_parasitics {*}$args]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      uplevel #0 [list read_sdc constraints/$::design.func.sdc]
    }
  }
}
# The global router takes the nets' resistance and the worst 10% of nets
# by slack into its layer assignment. Without it, the route stage on clock
# tree try K read -417.5 ps at global route: a few thousand nets pushed
# around local congestion onto M2 and M3, the most resistive layers (the
# worst, 378 um of guide on M2 to M7 for pins 187 um apart). In a scratch
# probe on the same database the same global route with these arguments
# read -28.9 ps (TNS -2.5 ns) against -466.9 ps (TNS -410.0 ns) without,
# and -critical_nets_percentage alone changed nothing (runs/top_route_3.rst).
# The probe had the placement estimate in place when it routed, so a full
# global route here starts from one. The parasitics estimator, once it has
# estimated, marks the nets of any cell whose master changes as invalid, and
# only an incremental update clears that mark; the resizer refuses to start
# while any net is so marked (EST-0104, inconsistent parasitics state). The
# tiles' master swap for global routing (top_tile_masters.tcl) came after
# that first estimate, so repair_design stopped on EST-0104 in the probe and
# again in the route stage, even with the parasitics estimated again from the
# global route (runs/top_route_3.rst, runs/top_route_4.rst). The swap now
# comes before the first estimate.
if {[info commands top_resistance_global_route] eq {}} {
  rename global_route top_resistance_global_route
  proc global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      tile_gr_swap
      estimate_parasitics -placement
    }
    if {"-start_incremental" ni $args} {
      lappend args -resistance_aware -critical_nets_percentage 10
    }
    uplevel 1 [list top_resistance_global_route {*}$args]
  }
}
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
