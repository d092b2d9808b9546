# Registers behind clock gates, brought to the arrival of the ungated ones.
#
# The tree builder puts the gates on its macro tree and balances them against
# the register tree only coarsely: on the top (try C of the top's second clock
# tree) the gated registers came out about 100 ps ahead of the ungated ones at
# SS and 200 ps at FF, so an SRAM on a register leaf missed hold by 200 ps
# against the gated registers that write it. For each gate, the mean arrival
# at SS of the registers it clocks is compared with the mean of the ungated
# registers, and buffers of $gate_delay_cell are put in front of the gate's
# clock pin to make up the difference. The first round reckons a buffer at
# $gate_delay_step ps; two more correct it from each gate's measured delay
# per buffer, adding or taking out buffers (try D of that record overshot by
# a buffer on 263 gates at a fixed 18 ps). Gates within half a buffer of the
# mean are left as they are.
#
# Sourced by cts.tcl once the constraints are read with the tree built.

set gate_delay_cell BUFx4_ASAP7_75t_L
set gate_delay_step 18.0
set gate_delay_max 12
set gate_delay_master [[ord::get_db] findMaster $gate_delay_cell]
set gate_delay_serial 0

# The tree's buffers over the blocks (the top's tree is built without
# obstruction awareness, see flow/split_clock_gates.tcl) move to legal sites
# before any arrival is measured.
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# register clock pins under a net, through the tree's buffers
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[tree_registers [$out getNet]]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set pins [tree_registers $net]
  if {![llength $pins]} continue
  lappend gates [list $inst $pins]
  foreach name $pins {
    dict set gated $name 1
  }
}
set ungated_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set name "[$inst getName]/CLK"
  if {![dict exists $gated $name]} {
    lappend ungated_pins $name
  }
}
set reference [mean_arrival $ungated_pins]
puts [format "gated registers: %d under %d gates; ungated: %d, mean arrival %.1f ps at SS" \
  [dict size $gated] [llength $gates] [llength $ungated_pins] $reference]

# the buffers in front of a gate, nearest the gate first
proc gate_buffers {inst} {
  set buffers {}
  set pin [$inst findITerm CLK]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match gate_delay_net_* [$net getName]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend buffers $driver
    set pin [$driver findITerm A]
  }
  return $buffers
}
# a buffer between the gate's clock pin and the net that fed it
proc add_gate_buffer {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set clock_pin [$inst findITerm CLK]
  incr ::gate_delay_serial
  set buffer [odb::dbInst_create $block $::gate_delay_master "gate_delay_$::gate_delay_serial"]
  set net [odb::dbNet_create $block "gate_delay_net_$::gate_delay_serial"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# the buffer nearest the gate taken out again
proc remove_gate_buffer {inst} {
  set buffer [lindex [gate_buffers $inst] 0]
  if {$buffer eq ""} {
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  set inner [$clock_pin getNet]
  set outer [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $clock_pin connect $outer
  return 1
}

# The tree builder balances the gates against the register tree with delay
# buffers of its own (delaybuf_*), and for the east lanes' result entries it
# overshoots by up to 220 ps, which buffers in front of a gate cannot undo.
# So every such buffer that has only gates below it is bypassed first, and
# the gates, now early, get buffers of their own below. One buffer on any
# gate's way goes per round, the one whose gates are latest first.
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} { return {} }
      set below [gates_below $out]
      if {$below eq {}} { return {} }
      lappend found {*}$below
    } else {
      return {}
    }
  }
  return $found
}
proc gate_lateness {} {
  set lateness {}
  foreach gate $::gates {
    lassign $gate inst pins
    dict set lateness [$inst getName] [expr {[mean_arrival $pins] - $::reference}]
  }
  return $lateness
}

set lateness [gate_lateness]
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} continue
    set below [gates_below $output_net]
    if {![llength $below]} continue
    set least 1e9
    foreach gate $below {
      if {![dict exists $lateness [$gate getName]]} {
        set least ""
        break
      }
      set least [expr {min($least, [dict get $lateness [$gate getName]])}]
    }
    if {$least ne ""} {
      lappend candidates [list $inst $least $below]
    }
  }

  set touched {}
  set bypassed 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst least below
    set clash 0
    foreach gate $below {
      if {[dict exists $touched [$gate getName]]} {
        set clash 1
      }
    }
    if {$clash} continue
    foreach gate $below {
      dict set touched [$gate getName] 1
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    incr bypassed
  }

  estimate_parasitics -placement
  set lateness [gate_lateness]
  set spread [lsort -real [dict values $lateness]]
  puts [format "tree delay buffers, round %d: %d bypassed; gated registers %.1f to %.1f ps, median %.1f ps" \
    $round $bypassed [lindex $spread 0] [lindex $spread end] [lindex $spread [expr {[llength $spread] / 2}]]]
  if {!$bypassed} break
}

# The first round reckons each buffer at $gate_delay_step ps. Later rounds
# reckon a gate's buffers at what they were measured to add to its registers'
# mean (a buffer near the end of a long wire adds more than its own delay),
# but never at less than $gate_delay_step ps, and take buffers out where the
# gate came out late; a gate keeps the delay measured for its buffers once
# they are all taken out. With a floor of 5 ps, a gate whose registers had
# moved little with its first buffers (other gates' buffers load the same
# leaf) was reckoned at a few ps a buffer, and the last round, which nothing
# measures after, gave it up to eight: on placement 18 (top_cts_12) lane 0's
# request gate copy 5 came out 267 ps late, and the request tag registers
# behind it were the stage's worst setup paths, at -203.9 ps.
set gate_state {}
foreach gate $gates {
  lassign $gate inst pins
  dict set gate_state [$inst getName] [list [mean_arrival $pins] $gate_delay_step]
}
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  set removed 0
  set early 0
  set late 0
  foreach gate $gates {
    lassign $gate inst pins
    set mean [mean_arrival $pins]
    if {$mean eq ""} continue
    lassign [dict get $gate_state [$inst getName]] first_mean step
    set count [llength [gate_buffers $inst]]
    if {$count > 0 && $mean > $first_mean} {
      set step [expr {max($gate_delay_step, ($mean - $first_mean) / $count)}]
      dict set gate_state [$inst getName] [list $first_mean $step]
    }
    set deficit [expr {$reference - $mean}]
    set change [expr {int(floor($deficit / $step + 0.5))}]
    set change [expr {min($change, $gate_delay_max - $count)}]
    set change [expr {max($change, -$count)}]
    if {$change > 0} {
      incr early
      for {set k 0} {$k < $change} {incr k} {
        add_gate_buffer $inst
        incr inserted
      }
    } elseif {$change < 0} {
      incr late
      for {set k 0} {$k < -$change} {incr k} {
        incr removed [remove_gate_buffer $inst]
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "clock gate balance, round $round: $inserted buffers added before $early gates, $removed taken out before $late gates"
  if {!$inserted && !$removed} break
}
# Then only buffers come out, where a gate is still more than half a buffer
# late, so that no round ends unmeasured with buffers just added.
for {set round 1} {$round <= 3} {incr round} {
  set removed 0
  set late 0
  foreach gate $gates {
    lassign $gate inst pins
    set mean [mean_arrival $pins]
    if {$mean eq ""} continue
    set step [lindex [dict get $gate_state [$inst getName]] 1]
    set count [llength [gate_buffers $inst]]
    set change [expr {min($count, int(floor(($mean - $reference) / $step + 0.5)))}]
    if {$change > 0} {
      incr late
      for {set k 0} {$k < $change} {incr k} {
        incr removed [remove_gate_buffer $inst]
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "clock gate trim, round $round: $removed buffers taken out before $late gates"
  if {!$removed} break
}
set spread {}
foreach gate $gates {
  lassign $gate inst pins
  lappend spread [expr {[mean_arrival $pins] - $reference}]
}
set spread [lsort -real $spread]
puts [format "gated registers' mean arrival against the ungated mean: %.1f to %.1f ps, median %.1f ps" \
  [lindex $spread 0] [lindex $spread end] [lindex $spread [expr {[llength $spread] / 2}]]]
