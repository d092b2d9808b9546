# Top pins: hit lanes and the triangle stream west, results east, AXI and
# scan south, the register port north. Each lane's hit and result pins face
# its own group, and no pin lies along the keep-out.

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# names in order, spread evenly from low to high along one edge (um)
proc spread {names edge low high} {
  set count [llength $names]
  set vertical [expr {$edge in {west east}}]
  set layer [expr {$vertical ? $::pin_layer_horizontal : $::pin_layer_vertical}]
  set size [expr {$vertical ? {0.192 0.032} : {0.032 0.192}}]
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $::die_width $position]}
      south {set location [list $position 0]}
      north {set location [list $position $::die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc lane_bits {port width lane} {
  set names {}
  for {set bit [expr {($lane + 1) * $width - 1}]} {$bit >= $lane * $width} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# west, from north to south: hits of lanes 0 and 2, the triangle stream's
# control, clock and reset in the middle, the stream's data, hits of lanes 1 and 3
set middle [expr {$die_height / 2}]
foreach {lanes low high} [list {0 2} [expr {$middle + 65}] [expr {$die_height - $core_margin}] \
                               {1 3} $core_margin [expr {$middle - 65}]] {
  set names {}
  foreach k $lanes {
    lappend names "hit_valid\[$k\]" "hit_ready\[$k\]" {*}[lane_bits hit_data 48 $k]
  }
  spread [lreverse $names] west $low $high
}
spread [ports_of {tri_valid tri_ready tri_lane* tri_slot* tri_beat*}] west [expr {$middle + 50}] [expr {$middle + 60}]
spread [ports_of {clk rst_n}] west [expr {$middle - 2}] [expr {$middle + 2}]
spread [lreverse [ports_of {tri_data*}]] west [expr {$middle - 60}] [expr {$middle - 4}]

# east: each lane's results along the height of its lanes' groups, below the keep-out
set east_top [expr {$die_height - $keepout_size - 2}]
foreach {lanes low high} [list {0 2} [expr {$die_height / 2}] $east_top {1 3} $core_margin [expr {$die_height / 2}]] {
  set names {}
  foreach k $lanes {
    lappend names "res_valid\[$k\]" "res_ready\[$k\]" {*}[lane_bits res_data 216 $k]
  }
  spread [lreverse $names] east $low $high
}

# south: AXI under the west half, where the reader sits, and scan under the east half
spread [ports_of {axi_*}] south $core_margin [expr {$die_width / 2 - 5}]
spread [ports_of {scan_* test_mode}] south [expr {$die_width / 2 + 5}] [expr {$die_width - $core_margin}]

# north: the register port and its clock and reset, west of the keep-out
spread [ports_of {cfg_clk cfg_rst_n reg_*}] north [expr {$die_width / 2 + 5}] [expr {$die_width - $keepout_size - 5}]
