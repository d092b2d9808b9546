# Control top with twelve hardened tiles and 24 SRAMs

# synthesis
set top_module dms_top
set clock_period 1000
set synth_blackboxes {dms_tile}
set synth_macros {fakeram7_64x256 fakeram_256x64}
set slvt_share_max 0.25

# floorplan
set pin_layer_horizontal M6
set pin_layer_vertical M7
set min_signal_layer M2
set max_signal_layer M7
set max_supply_layer M9
set scan_chains {clk 15 cfg_clk 1}

# Lane groups, west to east: triangle table pair (pins east), lane logic
# strip, bank column (pins west), repeater channel, tile stack. The strip is
# sized from a lane's counted cells, 3,160 to 3,270 um2 (Specification,
# Floorplan): 24 um by the group's 214 um holds them at about 64%, and the
# ends of the table pair and the channels are left to the tree and repair.
set core_margin 5.4
set strip_width 24.0
set repeater_channel 10.0
set tile_channel 10.0
set half_gap 10.0
set east_drop 40.0
set keepout_size 40.0
set stack_gap 0.54

# Slot-table registers of each lane (names under lane[k].u_cache), fixed in
# the channel between tiles 1 and 2, from 50 to 110 um east of the tiles' west
# edge (flow/top_slots.tcl).
set top_slot_patterns {
  {^slot_(valid|filling|stale|lw)_q_reg}
  {^round_robin_q_reg}
  {^u_replay\.held_q_reg}
  {^u_replay\.held\\?\[\d+\\?\]\.(locked|single)_q_reg}
  {^u_replay\.(hold|release|release_slot)_q_reg}
  {^u_replay\.entry_(has_slot|slot)_q_reg}
}
set top_slot_span {50 110}
# Result pin registers of every lane are fixed at the nearest free sites to
# their pins, searched within 40 um of the core's east edge, with their hold
# multiplexers beside them (flow/top_port_registers.tcl). Lanes 0 and 1 cross
# the east half: left to the placer, their pin registers sat with their
# queues up to 250 um west of the pins, and res_ready, 400 ps into the cycle,
# crossed that distance to reach them (-108.8 ps on lane 0 at the clock tree
# of placement 16, top_cts_10).
set top_port_register_lanes {0 1 2 3}
set top_port_register_band 40

# power grid: rails, M5 and M6 stripes over standard cells, M8 and M9 mesh
set rail_width 0.018
set cell_stripe_width {M5 0.12 M6 0.288}
set cell_stripe_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set sram_stripe_pitch 4.32

# placement
set place_density 0.60
set legalize_displacement {150 80}

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_options {}
set clock_wire_layer M5
set min_clock_layer M4
set setup_margin 0
set hold_margin 3
set hold_buffer_percent 20

# Routing and final settings are in dms_top.route.tcl, which only the
# route, ECO and final stages read, so that a change there reruns no earlier stage.
