# Floorplan and scan targets on a placed database:
# DESIGN=dms_tile FLOW_OUT=build/dms_tile openroad -exit -no_init scripts/check_floorplan.tcl

source flow/platform.tcl
set design $::env(DESIGN)
set level_out $::env(FLOW_OUT)
source flow/settings/$design.tcl
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$level_out/place/$design.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]

# targets of the specification
set targets {
  dms_tile {utilization 58.0 signal_layer M5 supply_layer M5 chains 4}
  dms_top {signal_layer M7 supply_layer M9 chains 16 keepout 40.0 channel 10.0}
}
set target [dict get $targets $design]

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}
proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# side of the die that a pin lies on
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# routing level, x and y of each point of a routed wire
proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set level 0
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2}} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$op == 4} {
      lappend points [list $level {*}[$decoder getPoint]]
    }
  }
  return $points
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

# pin sides
set problems {}
foreach bterm $signal_pins {
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend problems "$name unplaced"
    continue
  }
  if {$design eq "dms_tile"} {
    set expected [expr {[$bterm getIoType] eq "INPUT" ? "north" : "south"}]
  } else {
    set expected ""
    foreach {pattern side} {
      hit_* west tri_* west clk west rst_n west res_* east axi_* south scan_* south test_mode south
      reg_* north cfg_clk north cfg_rst_n north
    } {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend problems "$name on the $side edge, not $expected"
  }
}
verdict "pin sides" $problems

# tile buses in bit order, bit 0 west
if {$design eq "dms_tile"} {
  set problems {}
  set buses {}
  foreach bterm $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      dict lappend buses $bus [list $bit [[pin_box $bterm] xMin]]
    }
  }
  dict for {bus bits} $buses {
    set previous -1
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit x
      if {$x <= $previous} {
        lappend problems "$bus\[$bit\] at x [um $x] is not east of bit [expr {$bit - 1}]"
      }
      set previous $x
    }
  }
  verdict "bit order" $problems
}

# routing layers: the settings, the pins and any wires
set problems {}
if {$max_signal_layer ne [dict get $target signal_layer]} {
  lappend problems "signal layers end at $max_signal_layer, not [dict get $target signal_layer]"
}
if {$max_supply_layer ne [dict get $target supply_layer]} {
  lappend problems "supply ends at $max_supply_layer, not [dict get $target supply_layer]"
}
set signal_top [layer_number [dict get $target signal_layer]]
set supply_top [layer_number [dict get $target supply_layer]]
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$special && [$net getWire] ne "NULL"} {
    foreach point [wire_points [$net getWire]] {
      if {[lindex $point 0] > $signal_top} {
        lappend problems "net [$net getName] routed on level [lindex $point 0]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        lappend problems "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers" $problems

# scan chains: ports, and a planned chain for every clock that reaches a scan flop
set problems {}
set chain_ports [llength [lsearch -all -glob [lmap bterm $signal_pins {$bterm getName}] {scan_in*}]]
set planned 0
dict for {clock count} $scan_chains {
  incr planned $count
}
if {$chain_ports != [dict get $target chains]} {
  lappend problems "$chain_ports scan inputs, not [dict get $target chains]"
}
if {$planned != [dict get $target chains]} {
  lappend problems "$planned chains planned, not [dict get $target chains]"
}
set plan [open $level_out/floorplan/scan_plan.txt]
set plan_text [read $plan]
close $plan
if {[regexp -line {^.*no chain planned.*$} $plan_text line]} {
  lappend problems $line
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend problems "[$inst getName] is a $master without scan"
  } elseif {[string match SDF* $master]} {
    incr flops
  }
}
if {$flops == 0} {
  lappend problems "no scan flop"
}
verdict "scan chains ($flops scan flops)" $problems

if {$design eq "dms_tile"} {
  # utilization from the synthesized area
  set problems {}
  set report [open $level_out/floorplan/floorplan.txt]
  set text [read $report]
  close $report
  if {![regexp {synthesized cell area ([\d.]+) um2, ([\d.]+)% of the core} $text -> area share]} {
    lappend problems "no synthesized area in the floorplan report"
  } elseif {abs($share - [dict get $target utilization]) > 0.5} {
    lappend problems "synthesized cells fill $share% of the core, not [dict get $target utilization]%"
  }
  verdict "utilization ($share% synthesized)" $problems

  # register slots
  set problems {}
  set count 0
  set slots [open $level_out/floorplan/slots.txt]
  while {[gets $slots line] >= 0} {
    if {![regexp {^(\S+)\s+bit\s+\d+\s+(\S+)\s+(\S+)} $line -> name x y]} continue
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
      lappend problems "$name is gone"
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($ix / $dbu - $x, $iy / $dbu - $y)}]
    if {$distance > 2.0} {
      lappend problems "$name [format %.2f $distance] um from its slot"
    }
  }
  close $slots
  if {$count == 0} {
    lappend problems "no register slot"
  }
  verdict "register slots ($count registers)" $problems
} else {
  # keep-out: blockages on every signal layer, no cell and no signal wire inside
  set problems {}
  set size [expr {round([dict get $target keepout] * $dbu)}]
  set x_low [expr {[$die xMax] - $size}]
  set y_low [expr {[$die yMax] - $size}]
  proc covers {box} {
    return [expr {[$box xMin] <= $::x_low && [$box yMin] <= $::y_low && [$box xMax] >= [$::die xMax] && [$box yMax] >= [$::die yMax]}]
  }
  set placement 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} {
      set placement 1
    }
  }
  if {!$placement} {
    lappend problems "no placement blockage over the keep-out"
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} {
      dict set layers [[[$obstruction getBBox] getTechLayer] getName] 1
    }
  }
  for {set level 1} {$level <= $signal_top} {incr level} {
    set layer [[$tech findRoutingLayer $level] getName]
    if {![dict exists $layers $layer]} {
      lappend problems "no routing blockage on $layer"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box yMax] > $y_low} {
      lappend problems "[$inst getName] inside the keep-out"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach point [wire_points [$net getWire]] {
      if {[lindex $point 1] > $x_low && [lindex $point 2] > $y_low} {
        lappend problems "net [$net getName] routed inside the keep-out"
        break
      }
    }
  }
  verdict "keep-out" $problems

  # macro orientation: table pins face east, bank pins face west
  set problems {}
  set macros 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[regexp {u_table_[ab]\.u_ram$} $name]} {
      set expected MY
    } elseif {[regexp {u_bank\d\.u_ram$} $name] || [regexp {\.u_tile$} $name]} {
      set expected R0
    } else {
      continue
    }
    incr macros
    if {$orient ne $expected} {
      lappend problems "$name is $orient, not $expected"
    }
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed"
    }
  }
  if {$macros != 24 + [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {\.u_tile$}]]} {
    lappend problems "$macros macros found"
  }
  verdict "macro orientation ($macros macros)" $problems

  # channels between the tiles of a stack
  set problems {}
  set stacks {}
  foreach inst [$block getInsts] {
    if {[regexp {^lane\\?\[(\d)\\?\]\.tile\\?\[\d\\?\]\.u_tile$} [$inst getName] -> lane]} {
      dict lappend stacks $lane [$inst getBBox]
    }
  }
  dict for {lane boxes} $stacks {
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {([[lindex $boxes $i] yMin] - [[lindex $boxes [expr {$i - 1}]] yMax]) / $dbu}]
      if {$gap > [dict get $target channel] + 1e-3} {
        lappend problems "lane $lane channel of [format %.2f $gap] um"
      }
    }
  }
  verdict "tile channels" $problems
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
