# Logic tile, hardened once and placed twelve times at the top

# synthesis
set top_module dms_tile
set clock_period 1000
set synth_blackboxes {}
set synth_macros {}
set slvt_share_max 0.25

# floorplan
set utilization 0.58
set aspect_ratio 2.5
set core_margin 1.08
set pin_layer M5
set min_signal_layer M2
set max_signal_layer M5
set max_supply_layer M5
set scan_chains {clk 4}

# Register slots: pipeline registers of positions, normals and heights, each
# group with the width of one component. A register's bit is its index within
# the component, and bit b of every group stands in column b from the west.
# In each column the registers stack north to south by pipeline stage.
set slot_columns 20
set slot_groups {
  {^pos_base_s[0-9]+_q_reg 20}
  {^pos_diff[12]_s[0-9]+_q_reg 21}
  {^pos_s[0-9]+_q_reg 20}
  {^nrm_base_s[0-9]+_q_reg 12}
  {^nrm_diff[12]_s[0-9]+_q_reg 13}
  {^nrm_s[0-9]+_q_reg 12}
  {^hgt_tap_s[0-9]+_q_reg 16}
  {^hgt_s[0-9]+_q_reg 16}
}

# power grid
set rail_width 0.018
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4

# placement
set place_density 0.70
set legalize_displacement {150 80}

# clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The tree's nets carry no non-default rule (-apply_ndr none): its root nets
# are routed at the signal pitch, as every other net of the tile is.
set cts_options {-apply_ndr none}
set clock_wire_layer M5
set min_clock_layer M4
set setup_margin 0
# Flat timing of a top can read hold inside a block 4 to 6 ps worse than the
# block alone, so the tile keeps that margin of its own, in its ECO too.
set hold_margin 6
set hold_buffer_percent 20

# Routing and final settings are in dms_tile.route.tcl, which only the
# route, ECO and final stages read, so that a change there reruns no earlier stage.
