# Tile pins: inputs on the north edge and outputs on the south edge, each bus
# spread over the whole edge in bit order with bit 0 at the west end, so that
# every bit enters and leaves above its own slice.

proc spread_pins {ports edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_low [$die xMin]
  set width [expr {[$die xMax] - $x_low}]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # target position of each bit along the edge
  set targets {}
  foreach port $ports {
    set bits [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
      if {![regexp "^$port\\\[(\\d+)\\\]$|^$port$" [$bterm getName] -> bit]} continue
      list [$bterm getName] [expr {$bit eq "" ? 0 : $bit}]
    }]]
    set count [llength $bits]
    foreach entry $bits {
      lassign $entry name bit
      lappend targets [list $name [expr {($bit + 0.5) / $count}]]
    }
  }

  # the widest spacing, up to every fourth M5 track, that holds every pin
  set track [expr {48 * $dbu / 1000}]
  set first [expr {12 * $dbu / 1000 + 4 * $track}]
  for {set step 4} {$step > 0} {incr step -1} {
    set pitch [expr {$step * $track}]
    set slots [expr {($width - 2 * $first) / $pitch}]
    if {[llength $targets] <= $slots} break
  }
  if {$step == 0} {
    error "[llength $targets] pins don't fit on the $edge edge"
  }
  set next 0
  set placed [lsort -real -index 1 $targets]
  set remaining [llength $placed]
  foreach entry $placed {
    lassign $entry name fraction
    set slot [expr {max($next, min(round($fraction * $slots), $slots - $remaining))}]
    set x [expr {($x_low + $first + $slot * $pitch) / double($dbu)}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$y / double($dbu)}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set next [expr {$slot + 1}]
    incr remaining -1
  }
}

spread_pins {clk rst_n disp_valid disp_beat disp_data ret_valid ret_miss ret_data res_ready scan_en scan_in} north
spread_pins {req_valid req_data res_valid res_data scan_out} south
