# Power grid

set stage pdn
set stage_corners ss
source flow/load.tcl
read_db $level_out/floorplan/$design.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$top_module eq "dms_tile"} {
  # rails on M1 and M2, stripes and pins on M5
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $stripe_width -spacing $stripe_spacing \
    -pitch $stripe_pitch -offset [expr {$stripe_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
} else {
  source flow/top_pdn.tcl
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/$design.odb
