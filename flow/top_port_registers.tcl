# Port registers of the top, each at the nearest free site to its pin, fixed
# before global placement ("every port is registered next to its pin",
# Architecture, Ports).
#
# Result streams: each lane's result pin register (res_data and res_valid),
# and the register that takes res_ready (res_sent_q), of the lanes named in
# top_port_register_lanes. The tile stacks reach the east
# edge of the core, so for most pins that site lies at the east end of a tile
# channel. Left free, the placer put lane 2's pin registers up to 135 um from
# their pins and the queue 190 um west of them, and res_ready, which arrives
# 400 ps into the cycle, crossed that distance twice on its way to the hold
# multiplexers.
#
# Scan ports on the south edge: the first register of each chain's input
# (scan_in_q, cfg_scan_in_q) and the last of its output (scan_out_q,
# cfg_scan_out_q). Left free on placement 13 of the top's third clock tree
# record, the placer put chains 0 to 3 and 8 to 11's input registers beside
# their second stages near the tiles, up to 444 um north of their pins, and
# after the clock tree scan_in_q_reg[1] was the worst setup endpoint.

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

# macros that no register may overlap
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

# rows, and the sites of placed cells near the east edge (taps, slots)
set core [$block getCoreArea]
set band [expr {round($top_port_register_band * $dbu)}]
proc in_bands {box} {
  expr {[$box xMax] >= [$::core xMax] - $::band || [$box yMin] <= [$::core yMin] + $::band}
}
set rows {}
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$core yMin] + $band} {
    lappend south_rows [list [lindex [$row getOrigin] 1] $row]
  }
  if {[$box xMax] < [$core xMax] - $band} continue
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set ::port_used {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![in_bands $box]} continue
  foreach entry [concat $rows $south_rows] {
    lassign $entry y row
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    lassign [$row getOrigin] x0
    for {set s [expr {([$box xMin] - $x0) / $site_width_dbu}]} {$s * $site_width_dbu + $x0 < [$box xMax]} {incr s} {
      dict set ::port_used [list [$row getName] $s] 1
    }
  }
}

proc find_inst {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "top port registers: no instance $name"
}

# The east-most x in a row that no macro covers at or west of x_from.
proc free_limit {row_y height x_from} {
  set limit $x_from
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$row_y < $my1 && $row_y + $height > $my0 && $mx0 < $limit && $mx1 > $limit - 2000} {
        set limit $mx0
        set moved 1
      }
    }
  }
  return $limit
}

# the nearest free sites to a point, rows taken in order of distance, within
# each row's own extent (rows end at the keep-out); each register keeps as
# many free sites east of it as it is wide, for its multiplexer
proc place_near {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width_dbu}]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach entry [lsort -integer -index 0 [lmap entry $::rows {list [expr {abs([lindex $entry 0] - $y)}] {*}$entry}]] {
    lassign $entry dy row_y row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    lassign [$row getOrigin] x0
    set limit [expr {min([free_limit $row_y $height $x], [[$row getBBox] xMax])}]
    set first [expr {($limit - $x0) / $::site_width_dbu - $width}]
    for {set tries 0} {$tries < 2000 && $first >= 0} {incr tries; incr first -1} {
      set lx [expr {$x0 + $first * $::site_width_dbu}]
      set cost [expr {$dy + ($x - $lx)}]
      if {$best ne "" && $cost >= [lindex $best 0]} break
      set free 1
      for {set s $first} {$s < $first + 2 * $width} {incr s} {
        if {[dict exists $::port_used [list [$row getName] $s]]} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set best [list $cost $row $first $lx $row_y]
      break
    }
  }
  if {$best eq ""} {
    error "top port registers: no free site for [$inst getName]"
  }
  lassign $best cost row first lx ly
  $inst setOrient [$row getOrient]
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  for {set s $first} {$s < $first + 2 * $width} {incr s} {
    dict set ::port_used [list [$row getName] $s] 1
  }
  return [expr {$cost / $::dbu}]
}

# The hold multiplexer in front of a result pin register: the cell that
# drives its D pin, and the cells that drive only that cell, where none of
# them is a register, up to the beat from the queue (pin_next). res_ready
# selects through them, 400 ps into the cycle. Left to the placer, they sat
# with the queue: on placement 16 lane 3's OA211 lay 190 um west of its
# register, so res_ready crossed that distance twice, and after the clock
# tree's setup repair 357 endpoints from res_ready were below 0, down to
# -95.6 ps (top_cts_10). Before pin_next was kept as a net, synthesis merged
# the queue's select and the stage bypass into that OA211, and with it beside
# the register each bit had two wires from the lane's queue to the east edge
# instead of one (placement 17, top_place_6).
proc sole_load {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$inst isFixed]
        && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}
proc multiplexer_cells {register} {
  set d [$register findITerm D]
  if {$d eq "NULL" || ![sole_load [$d getNet]]} {
    return {}
  }
  set driver [net_driver [$d getNet]]
  if {$driver eq "" || ![combinational $driver]} {
    return {}
  }
  set cells [list $driver]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || ![sole_load [$iterm getNet]]} continue
    # the beat from the queue (pin_next, kept as a net by synthesis) is
    # where the multiplexer begins: its driver stays with the queue
    if {[string match {*pin_next*} [[$iterm getNet] getName]]} continue
    set up [net_driver [$iterm getNet]]
    if {$up ne "" && [combinational $up] && [lsearch -exact $cells $up] < 0} {
      lappend cells $up
    }
  }
  return $cells
}
# Into the free sites that place_near keeps east of a register, in order;
# returns how many of the cells fitted there.
proc place_beside {register cells} {
  set width [[$register getMaster] getWidth]
  lassign [$register getLocation] x y
  set limit [expr {$x + 2 * $width}]
  set next [expr {$x + $width}]
  set fitted 0
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if {$next + $cell_width > $limit} break
    $cell setOrient [$register getOrient]
    $cell setLocation $next $y
    $cell setPlacementStatus FIRM
    set next [expr {$next + $cell_width}]
    incr fitted
  }
  return $fitted
}

set report [open $out/top_port_registers.txt w]
set placed 0
set worst 0
set beside 0
set left 0
foreach lane $top_port_register_lanes {
  # res_sent_q takes res_ready in the same cycle, so it sits at the ready pin
  set pairs [list [list "res_valid\[$lane\]" "lane\[$lane\].u_results.res_valid_pin_q_reg"] \
               [list "res_ready\[$lane\]" "lane\[$lane\].u_results.res_sent_q_reg"]]
  for {set bit 0} {$bit < 216} {incr bit} {
    lappend pairs [list "res_data\[[expr {216 * $lane + $bit}]\]" "lane\[$lane\].u_results.res_pin_q_reg\[$bit\]"]
  }
  foreach pair $pairs {
    lassign $pair port register
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "top port registers: no port $port"
    }
    set box [$bterm getBBox]
    set inst [find_inst $register]
    set distance [place_near $inst [$core xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set worst [expr {max($worst, $distance)}]
    set cells [multiplexer_cells $inst]
    set fitted [place_beside $inst $cells]
    incr beside $fitted
    incr left [expr {[llength $cells] - $fitted}]
    puts $report [format "%-16s %-48s %7.2f um" $port $register $distance]
    incr placed
  }
}

# The nearest free sites to a point on the south edge, rows taken in order of
# distance from it and sites outward from x in each; each register keeps a
# free site beside it, as above.
proc place_near_south {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / $::site_width_dbu}]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach entry [lsort -integer -index 0 [lmap entry $::south_rows {list [expr {abs([lindex $entry 0] - $y)}] {*}$entry}]] {
    lassign $entry dy row_y row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    lassign [$row getOrigin] x0
    set sites [[$row getBBox] dx]
    set sites [expr {$sites / $::site_width_dbu}]
    set centre [expr {($x - $x0) / $::site_width_dbu}]
    for {set step 0} {$step < 4000} {incr step} {
      set found 0
      foreach first [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$first < 0 || $first + 2 * $width > $sites} continue
        set lx [expr {$x0 + $first * $::site_width_dbu}]
        set cost [expr {$dy + abs($x - $lx)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {[over_macro $lx $row_y [expr {$lx + 2 * $width * $::site_width_dbu}] [expr {$row_y + $height}]]} continue
        set free 1
        for {set s $first} {$s < $first + 2 * $width} {incr s} {
          if {[dict exists $::port_used [list [$row getName] $s]]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set best [list $cost $row $first $lx $row_y]
        set found 1
        break
      }
      if {$found || ($best ne "" && $step * $::site_width_dbu >= [lindex $best 0])} break
    }
  }
  if {$best eq ""} {
    error "top port registers: no free site for [$inst getName]"
  }
  lassign $best cost row first lx ly
  $inst setOrient [$row getOrient]
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  for {set s $first} {$s < $first + 2 * $width} {incr s} {
    dict set ::port_used [list [$row getName] $s] 1
  }
  return [expr {$cost / $::dbu}]
}

set scan_pairs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_pairs [list "scan_in\[$chain\]" "scan_in_q_reg\[$chain\]"]
  lappend scan_pairs [list "scan_out\[$chain\]" "scan_out_q_reg\[$chain\]"]
}
lappend scan_pairs {scan_in[15] cfg_scan_in_q_reg} {scan_out[15] cfg_scan_out_q_reg}
set scan_placed 0
set scan_worst 0
foreach pair $scan_pairs {
  lassign $pair port register
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "top port registers: no port $port"
  }
  set box [$bterm getBBox]
  set inst [find_inst $register]
  set distance [place_near_south $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]
  set scan_worst [expr {max($scan_worst, $distance)}]
  puts $report [format "%-16s %-48s %7.2f um" $port $register $distance]
  incr scan_placed
}
close $report
puts [format "top port registers: %d result port registers, at most %.1f um from their pins' row" $placed $worst]
puts "top port registers: $beside multiplexer cells beside their registers, $left left to the placer"
if {$placed && !$beside} {
  error "top port registers: no multiplexer cell found in front of the result pin registers"
}
puts [format "top port registers: %d scan port registers, at most %.1f um from their pins" $scan_placed $scan_worst]
