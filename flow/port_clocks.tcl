# Registers on port paths, brought to their clock's mean arrival.
#
# A port's budget counts from the register nearest the clock's mean arrival
# (at_mean_arrival in the constraints), so a register on a port path that is
# clocked far from that mean gains or loses the difference against the
# budget, and sign-off's clocks check wants each within 5% of the period or
# 30 ps of the mean on this kit. On the top of try D of the top's second clock
# tree, hit_pin_data_q_reg[1] of lane 1 was clocked 157 ps after the mean at
# FF, behind a wire buffer that the tree's own net repair put in, and its
# input missed hold by 147 ps.
#
# For each clock, each register whose data comes from an input port or goes
# to an output port is compared with the mean at every corner of the session.
# One clocked early by more than $port_clock_tolerance ps gets delay buffers
# in front of its clock pin, the first reckoned at $port_clock_step ps each,
# later ones at their measured delay. One clocked late moves to the leaf net,
# under the same clock gate (or a copy of it) or none, whose driver's arrival
# plus the wire to the register ($port_clock_wire ps/um, within
# $port_clock_reach um) comes nearest the mean; one still later than twice the tolerance with no such
# leaf may move to a tree net above the leaves. Up to four rounds, each
# measured again. Before them, the clock gates whose registers are mostly
# late port registers have their clock input moved to earlier tree nets
# (retap_late_gates), then the leaves of that kind have their drivers moved
# so (retap_late_leaves).
#
# Sourced at the end of flow/block_clocks.tcl where the stage is asked to
# (FLOW_PORT_CLOCKS), once the tiles' clock pins are joined.

set port_clock_tolerance 20.0
set port_clock_step 15.0
set port_clock_max 8
set port_clock_reach 60
set port_clock_wire 0.7
set port_clock_cell BUFx2_ASAP7_75t_L
set port_clock_master [[ord::get_db] findMaster $port_clock_cell]
set port_clock_serial 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# registers whose data comes from an input port or goes to an output port
proc port_register_insts {} {
  set cells {}
  set inputs [all_inputs -no_clocks]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    dict set cells [get_full_name [$pin instance]] [$pin instance]
  }
  set insts {}
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    dict set ::port_sta_names $inst $name
    lappend insts $inst
  }
  return $insts
}

# The gate a clock net hangs from through buffers (its instance name), the
# clock port's name for a net that hangs from the port, or "" for neither.
# The copies that split_clock_gates.tcl makes of a gate share its clock,
# enable and test enable, so they count as the gate itself: a late register
# may move to a leaf of another copy. On placement 17 one copy of lane 1's
# result pin gate kept 14 registers 134 um apart, the tree put its first
# buffer at one end and its leaf buffers at the other, and two of its
# registers came 150 ps after the clock's mean, beside leaves of the gate's
# other copies.
proc clock_domain {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    if {[incr seen] > 64} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_split[0-9]+$} [$driver getName] {} gate
      return $gate
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return "port:[[lindex [$net getBTerms] 0] getName]"
}

# each register clock pin's latency of the clock at every corner, by name
proc latency_by_name {pins} {
  set found {}
  dict for {pin corners} $pins {
    dict set found [get_full_name $pin] $corners
  }
  return $found
}

# the register's arrival less the mean at each corner of the session, in ps
proc register_offsets {inst latencies means} {
  set name [dict get $::port_sta_names $inst]/CLK
  if {![dict exists $latencies $name]} {
    return ""
  }
  set offsets {}
  dict for {corner mean} $means {
    dict set offsets $corner [expr {([dict get $latencies $name $corner] - $mean) * 1e12}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner value} $offsets {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

# The leaf nets of each domain (nets that drive only registers, at most
# $port_clock_leaf_sinks of them), with their drivers' latest arrival (SS)
# and place. Only leaves are offered: a register moved onto a net higher in
# the tree delays every register below it (seen on the tile's tree, where
# such moves took 23 registers off the mean to 189 in three rounds).
set port_clock_leaf_sinks 30
proc clock_net_candidates {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    set leaf 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      } else {
        set leaf 0
      }
    }
    if {$driver eq "" || !$leaf || $sinks == 0 || $sinks > $::port_clock_leaf_sinks} continue
    if {[llength [$net getBTerms]]} continue
    set domain [clock_domain $net]
    if {$domain eq ""} continue
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend found $domain [list $net $arrival $x $y]
  }
  return $found
}

# Every tree net of each domain (any level), with its driver's output pin,
# latest arrival (SS) and place: the sources a late leaf's driver can move to.
proc tree_net_sources {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {[llength [$net getBTerms]]} continue
    set domain [clock_domain $net]
    if {$domain eq ""} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      lassign [$iterm getAvgXY] ok x y
      dict lappend found $domain [list $net $arrival $x $y]
    }
  }
  return $found
}

# The driving buffer of a leaf net whose registers are mostly late port
# registers has its input moved to an earlier tree net of the same domain
# within $port_clock_retap um, aimed at the leaf's median lateness. A whole
# branch can be late, so that no leaf near a register is earlier (try F of
# the top's third clock tree: lane 0's hit pin registers 132 to 135 ps late on
# five leaves side by side). The estimate leaves out the load that a move adds
# to its new net, so no net takes more than one leaf a round, and none is a
# clock gate's output: on try G of the top's fourth clock tree record the
# leaves of lane 3's result pin gate were all moved onto the gate's own
# output, and the ICGx1, driving them straight, took 122 ps.
set port_clock_retap 80
proc retap_late_leaves {insts latencies means} {
  set late {}
  foreach inst $insts {
    set offsets [register_offsets $inst $latencies $means]
    if {abs([worst_offset $offsets]) <= $::port_clock_tolerance} continue
    set ss_offset [dict get $offsets ss]
    if {$ss_offset <= 0} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend late [$net getName] $ss_offset
  }
  set sources ""
  set moved 0
  set taken {}
  set block [ord::get_db_block]
  dict for {name offsets} $late {
    set net [$block findNet $name]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[llength $offsets] * 2 < $registers} continue
    if {$sources eq ""} {
      set sources [tree_net_sources]
    }
    set input [$driver findITerm A]
    set domain [clock_domain [$input getNet]]
    if {$domain eq "" || ![dict exists $sources $domain]} continue
    set source_arrival ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set source_arrival [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] arrival_max_rise]
      }
    }
    if {$source_arrival eq ""} continue
    set lateness [lindex [lsort -real $offsets] [expr {[llength $offsets] / 2}]]
    set aim [expr {$source_arrival - $lateness}]
    lassign [$driver getLocation] bx by
    set best ""
    set best_error $lateness
    foreach candidate [dict get $sources $domain] {
      lassign $candidate candidate_net arrival x y
      if {$candidate_net eq $net} continue
      if {[dict exists $taken [$candidate_net getName]] || [gate_output $candidate_net]} continue
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($::dbu)}]
      if {$distance > $::port_clock_retap} continue
      set error [expr {abs($arrival + $::port_clock_wire * $distance - $aim)}]
      if {$error < $best_error - 5.0} {
        set best $candidate_net
        set best_error $error
      }
    }
    # never onto a net below the leaf itself
    if {$best ne "" && $best ne [$input getNet] && [clock_domain $best] eq $domain && ![below $best $net]} {
      $input disconnect
      $input connect $best
      dict set taken [$best getName] 1
      incr moved
    }
  }
  return $moved
}
# The clock gate above a register's clock pin, through the tree's buffers,
# or "" where there is none.
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set seen 0} {$seen < 64 && $net ne "NULL"} {incr seen} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# registers below a gate's output, through the tree's buffers
proc gate_register_count {gate} {
  set count 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        incr count
      } elseif {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $count
}

# A clock gate whose registers are mostly late port registers has its clock
# input moved to an earlier tree net of its own domain within
# $port_clock_retap um, aimed at their median lateness. Below a gate every
# leaf is about as late, so no leaf move can help its registers: on
# placement 17 the registers of the reader's R pin gate came up to 58 ps
# after the clock's mean at SS, the gate and its two buffer levels all
# placed among them.
proc retap_late_gates {insts latencies means} {
  set late {}
  foreach inst $insts {
    set offsets [register_offsets $inst $latencies $means]
    if {abs([worst_offset $offsets]) <= $::port_clock_tolerance} continue
    set ss_offset [dict get $offsets ss]
    if {$ss_offset <= 0} continue
    set gate [register_gate $inst]
    if {$gate eq ""} continue
    dict lappend late [$gate getName] $ss_offset
  }
  set sources ""
  set moved 0
  set taken {}
  set block [ord::get_db_block]
  dict for {name offsets} $late {
    set gate [$block findInst $name]
    if {[llength $offsets] * 2 < [gate_register_count $gate]} continue
    if {$sources eq ""} {
      set sources [tree_net_sources]
    }
    set input [$gate findITerm CLK]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} continue
    set domain [clock_domain $input_net]
    if {$domain eq "" || ![dict exists $sources $domain]} continue
    set source_arrival ""
    foreach other [$input_net getITerms] {
      if {[$other isOutputSignal]} {
        set source_arrival [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] arrival_max_rise]
      }
    }
    if {$source_arrival eq ""} continue
    set lateness [lindex [lsort -real $offsets] [expr {[llength $offsets] / 2}]]
    set aim [expr {$source_arrival - $lateness}]
    lassign [$input getAvgXY] ok bx by
    set best ""
    set best_error $lateness
    foreach candidate [dict get $sources $domain] {
      lassign $candidate candidate_net arrival x y
      if {$candidate_net eq $input_net} continue
      if {[dict exists $taken [$candidate_net getName]] || [gate_output $candidate_net]} continue
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($::dbu)}]
      if {$distance > $::port_clock_retap} continue
      set error [expr {abs($arrival + $::port_clock_wire * $distance - $aim)}]
      if {$error < $best_error - 5.0} {
        set best $candidate_net
        set best_error $error
      }
    }
    if {$best ne "" && [clock_domain $best] eq $domain} {
      $input disconnect
      $input connect $best
      dict set taken [$best getName] 1
      incr moved
    }
  }
  return $moved
}
# whether a net is driven by a clock gate
proc gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# whether net hangs below the given net through buffers
proc below {net above} {
  for {set seen 0} {$seen < 64} {incr seen} {
    if {$net eq $above} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc add_port_clock_buffer {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set clock_pin [$inst findITerm CLK]
  incr ::port_clock_serial
  set buffer [odb::dbInst_create $block $::port_clock_master "port_clock_delay_$::port_clock_serial"]
  set net [odb::dbNet_create $block "port_clock_net_$::port_clock_serial"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_clock_buffers {inst} {
  set count 0
  set pin [$inst findITerm CLK]
  while {[string match port_clock_net_* [[$pin getNet] getName]]} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    incr count
    set pin [$driver findITerm A]
  }
  return $count
}

set port_sta_names {}
set port_insts [port_register_insts]
set port_state {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if {![dict size $means]} continue
  set latencies [latency_by_name $pins]
  set insts {}
  foreach inst $port_insts {
    if {[register_offsets $inst $latencies $means] ne ""} {
      lappend insts $inst
    }
  }
  puts [format "port clocks: %s, %d registers on port paths, mean %s ps" $clock_name [llength $insts] \
    [join [lmap {c m} $means {format "%s %.1f" $c [expr {$m * 1e12}]}] ", "]]
  set ss_mean [expr {[dict get $means ss] * 1e12}]
  set spread [lsort -real [lmap inst $insts {worst_offset [register_offsets $inst $latencies $means]}]]
  if {[llength $spread]} {
    puts [format "port clocks, %s: before, registers on port paths %.1f to %.1f ps off the mean" \
      $clock_name [lindex $spread 0] [lindex $spread end]]
  }
  for {set round 1} {$round <= 2} {incr round} {
    set moved [retap_late_gates $insts $latencies $means]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means
    set latencies [latency_by_name $pins]
    puts "port clocks, $clock_name gate round $round: $moved late gates moved to earlier tree nets"
    if {!$moved} break
  }
  for {set round 1} {$round <= 3} {incr round} {
    set moved [retap_late_leaves $insts $latencies $means]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means
    set latencies [latency_by_name $pins]
    puts "port clocks, $clock_name leaf round $round: $moved late leaves moved to earlier tree nets"
    if {!$moved} break
  }
  set ss_mean [expr {[dict get $means ss] * 1e12}]
  for {set round 1} {$round <= 4} {incr round} {
    set candidates [clock_net_candidates]
    set sources ""
    set taken {}
    set added 0
    set moved 0
    set off 0
    foreach inst $insts {
      set offsets [register_offsets $inst $latencies $means]
      if {abs([worst_offset $offsets]) <= $port_clock_tolerance} continue
      incr off
      set ss_offset [dict get $offsets ss]
      set key [$inst getName]
      if {![dict exists $port_state $key]} {
        dict set port_state $key [list $ss_offset $port_clock_step]
      }
      lassign [dict get $port_state $key] first step
      set count [port_clock_buffers $inst]
      if {$count > 0 && $ss_offset > $first} {
        set step [expr {max(5.0, ($ss_offset - $first) / $count)}]
        dict set port_state $key [list $first $step]
      }
      if {$ss_offset < 0} {
        set change [expr {min($port_clock_max - $count, int(floor(-$ss_offset / $step + 0.5)))}]
        for {set k 0} {$k < $change} {incr k} {
          add_port_clock_buffer $inst
          incr added
        }
      } elseif {$count == 0} {
        # late: the net of the same domain that comes nearest the mean
        set clock_pin [$inst findITerm CLK]
        set domain [clock_domain [$clock_pin getNet]]
        if {$domain eq "" || ![dict exists $candidates $domain]} continue
        lassign [$clock_pin getAvgXY] ok px py
        set best ""
        set best_error [expr {abs($ss_offset)}]
        foreach candidate [dict get $candidates $domain] {
          lassign $candidate net arrival x y
          set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
          if {$distance > $port_clock_reach} continue
          set error [expr {abs($arrival + $port_clock_wire * $distance - $ss_mean)}]
          if {$error < $best_error - 5.0} {
            set best $net
            set best_error $error
          }
        }
        if {$best eq "" && $ss_offset > 2 * $port_clock_tolerance} {
          if {$sources eq ""} {
            set sources [tree_net_sources]
          }
          foreach candidate [expr {[dict exists $sources $domain] ? [dict get $sources $domain] : {}}] {
            lassign $candidate net arrival x y
            if {[gate_output $net] || $net eq [$clock_pin getNet]} continue
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$distance > $port_clock_reach} continue
            set error [expr {abs($arrival + $port_clock_wire * $distance - $ss_mean)}]
            if {$error < $best_error - 5.0} {
              set best $net
              set best_error $error
            }
          }
        }
        if {$best ne "" && $best ne [$clock_pin getNet]} {
          # two moves onto a net a round at most, so that its load is measured
          if {[dict exists $taken $best] && [dict get $taken $best] >= 2} continue
          dict incr taken $best
          $clock_pin disconnect
          $clock_pin connect $best
          incr moved
        }
      }
    }
    global_connect
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means
    set latencies [latency_by_name $pins]
    set ss_mean [expr {[dict get $means ss] * 1e12}]
    puts "port clocks, $clock_name round $round: $off registers off the mean, $added buffers added, $moved moved"
    if {!$added && !$moved} break
  }
  set spread [lsort -real [lmap inst $insts {worst_offset [register_offsets $inst $latencies $means]}]]
  if {[llength $spread]} {
    set beyond [llength [lmap v $spread {expr {abs($v) > $port_clock_tolerance ? 1 : [continue]}}]]
    puts [format "port clocks, %s: registers on port paths %.1f to %.1f ps off the mean, %d beyond %.0f ps" \
      $clock_name [lindex $spread 0] [lindex $spread end] $beyond $port_clock_tolerance]
  }
}
