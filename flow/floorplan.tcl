# Floorplan: die, pins, macros, taps, scan flops and register slots

set stage floorplan
set stage_corners ss
source flow/load.tcl
read_verilog $level_out/synth/$design.synth.v
link_design $top_module
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

set synth_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

if {$top_module eq "dms_tile"} {
  # core from the synthesized area at the planned utilization, long axis east-west
  set core_area [expr {$synth_area / $utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] [expr {2 * $row_height}]]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  source flow/tile_pins.tcl
} else {
  source flow/top_macros.tcl
  source flow/top_pins.tcl
}

# taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

source flow/scan_swap.tcl

if {$top_module eq "dms_tile"} {
  source flow/tile_slots.tcl
}

# utilization after taps and the scan swap
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set report [open $out/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_um2]
puts $report [format "synthesized cell area %.1f um2, %.1f%% of the core" $synth_area [expr {100 * $synth_area / ($core_um2 - $macro_area)}]]
puts $report [format "cell area after taps and scan %.1f um2, %.1f%% of the free core" $cell_area [expr {100 * $cell_area / ($core_um2 - $macro_area)}]]
close $report
puts [exec cat $out/floorplan.txt]

write_db $out/$design.odb
