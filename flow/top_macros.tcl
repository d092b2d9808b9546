# Die and macros of the top. Each lane is a group that runs west to east from
# its triangle tables to its tiles. Lanes 0 and 1 fill the west half, north and
# south, and lanes 2 and 3 the east half, which sits lower by east_drop so that
# the strip above it holds the keep-out and the register block. The strip below
# the west half holds the AXI reader.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_size {pattern} {
  set inst [lindex [find_insts $pattern] 0]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# instance names of the lane units
set tile_pattern {^lane\\?\[(\d)\\?\]\.tile\\?\[(\d)\\?\]\.u_tile$}
set table_pattern {^lane\\?\[(\d)\\?\]\.u_front\.u_table_([ab])\.u_ram$}
set bank_pattern {^lane\\?\[(\d)\\?\]\.u_cache\.u_bank(\d)\.u_ram$}

lassign [master_size $tile_pattern] tile_width tile_height
lassign [master_size $table_pattern] table_width table_height
lassign [master_size $bank_pattern] bank_width bank_height
set tiles_per_lane [expr {[llength [find_insts $tile_pattern]] / 4}]

# group size from its contents
set tile_stack_height [expr {$tiles_per_lane * $tile_height + ($tiles_per_lane - 1) * $tile_channel}]
set group_width [expr {$table_width + $strip_width + $bank_width + $repeater_channel + $tile_width}]
set group_height [expr {max($tile_stack_height, 4 * $bank_height + 3 * $stack_gap, 2 * $table_height + $stack_gap)}]

# die: two groups and the drop of the east half in height, two groups and a gap in width
proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}
set core_width [snap [expr {2 * $group_width + $half_gap}] $site_width]
set core_height [snap [expr {2 * $group_height + $east_drop}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# lower-left corner of each lane group
set west_x $core_margin
set east_x [expr {$core_margin + $group_width + $half_gap}]
set top_y [expr {$core_margin + $core_height}]
set group_origin [dict create \
  0 [list $west_x [expr {$top_y - $group_height}]] \
  1 [list $west_x [expr {$top_y - 2 * $group_height}]] \
  2 [list $east_x [expr {$top_y - $east_drop - $group_height}]] \
  3 [list $east_x [expr {$top_y - $east_drop - 2 * $group_height}]]]

proc place_at {inst x y orient} {
  set x_grid [expr {round($x / $::site_width) * $::site_width}]
  set y_grid [expr {$::core_margin + round(($y - $::core_margin) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x_grid $y_grid] -orientation $orient
}

# triangle tables stacked at the west of the group, mirrored so their pins face east
foreach inst [find_insts $table_pattern] {
  regexp $table_pattern [$inst getName] -> lane word
  lassign [dict get $group_origin $lane] x y
  set middle [expr {$y + $group_height / 2}]
  set y_table [expr {$word eq "a" ? $middle + $stack_gap / 2 : $middle - $stack_gap / 2 - $table_height}]
  place_at $inst $x $y_table MY
}

# bank column east of the lane strip, pins facing west into it, bank 0 to the north
foreach inst [find_insts $bank_pattern] {
  regexp $bank_pattern [$inst getName] -> lane bank
  lassign [dict get $group_origin $lane] x y
  set x_bank [expr {$x + $table_width + $strip_width}]
  set column_height [expr {4 * $bank_height + 3 * $stack_gap}]
  set y_bank [expr {$y + ($group_height + $column_height) / 2 - ($bank + 1) * $bank_height - $bank * $stack_gap}]
  place_at $inst $x_bank $y_bank R0
}

# tile stack at the east of the group, tile 0 to the north
foreach inst [find_insts $tile_pattern] {
  regexp $tile_pattern [$inst getName] -> lane tile
  lassign [dict get $group_origin $lane] x y
  set x_tile [expr {$x + $group_width - $tile_width}]
  set y_tile [expr {$y + ($group_height + $tile_stack_height) / 2 - ($tile + 1) * $tile_height - $tile * $tile_channel}]
  place_at $inst $x_tile $y_tile R0
}

# The north-east corner stays free of cells and of signal wires for the
# cluster's thermal sensor and process monitor.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}
# Rows end at the keep-out, so that no tap or end cap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} continue
  set site_dbu [[$row getSite] getWidth]
  set sites [expr {([lindex $keepout_dbu 0] - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set site_master [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $x $y $orient HORIZONTAL $sites $site_dbu
}

puts [format "top: group %.2f x %.2f um, die %.2f x %.2f um" $group_width $group_height $die_width $die_height]
