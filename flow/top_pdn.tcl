# Top grid: M1 and M2 rails and M5 and M6 stripes over the standard cells,
# a mesh on M8 and M9 over everything, SRAMs joined from their M4 rails by M5
# stripes of their own, tiles joined from their M5 pins straight to M8

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $cell_stripe_width M5] -spacing 0.072 \
  -pitch $cell_stripe_pitch -offset [expr {$cell_stripe_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width [dict get $cell_stripe_width M6] -spacing 0.096 \
  -pitch $cell_stripe_pitch -offset [expr {$cell_stripe_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cut pitches keep the via arrays inside the kit's spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, whose supply rails run on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $synth_macros -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_stripe_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

# hardened tiles, with their supply pins on M5
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $synth_blackboxes -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078}
