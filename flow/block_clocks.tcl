# Clock pins of hardened blocks, hung on the built register tree.
#
# The tree builder puts a block's clock pin on its macro tree together with
# the clock gates, and delays that whole tree by the block's own insertion
# (its Liberty view's clock tree path): on the top of c45f111 the gates were
# clocked 838 to 1,032 ps at SS, 300 ps ahead of the registers they enable,
# and the register tree took 13 delay buffers in a row to match, for a mean
# register arrival of 1,069 ps. So cts.tcl disconnects the blocks' clock pins
# before the tree, as it does the SRAMs', and this script gives each pin a
# driver of its own, fed from the ungated tree net, within $block_clock_reach
# um of the pin, whose driver's arrival at SS plus the wire to the pin comes
# nearest the target: the registers' mean arrival less the block's mean
# insertion from its slow view. The wire is first reckoned at
# $block_clock_wire ps/um. Long wires are buffered by repair_clock_nets; then
# each pin's arrival is measured and a pin more than $block_clock_tolerance ps
# off its target has its driver's input moved to the tree net that corrects
# it, for up to six rounds. A reach of 150 um left lane 0's first two tiles
# 120 to 210 ps late (try D of the top's second clock tree).
#
# Sourced by cts.tcl once the constraints are read with the tree built, with
# block_clock_pins (iterms) and the procedure ungated defined.

# The stage's hold repair, which follows, runs in passes (flow/top_hold_repair.tcl).
source flow/top_hold_repair.tcl
set block_clock_reach 300
set block_clock_wire 0.7
set block_clock_tolerance 20

# mean insertion of a block at SS from its slow view, in ps: the midpoint of
# its earliest and latest register (min and max clock tree paths, rising)
proc block_insertion {master} {
  if {$master in $::sram_masters} {
    return 0.0
  }
  set file $::env(FLOW_BLOCKS)/$master/$::block_views/${master}_ss.lib
  set source [open $file]
  set text [read $source]
  close $source
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $kind in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set register_mean [expr {[dict get $clock_means ss] * 1e12}]

# ungated tree nets with their drivers' arrival and place
set candidates {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || ![ungated $net clk]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$iterm getAvgXY] found x y
    lappend candidates [list $net $arrival $x $y]
  }
}
if {![llength $candidates]} {
  error "block clocks: no ungated tree net found"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
# Each block's clock pin gets a driver of its own, a $block_clock_cell at the
# chosen tree net's driver, so that the tree net sees only that buffer's
# input: joined straight to a tree net, a pin with a long wire slowed every
# register under that net (try E of the top's clock tree: register mean from
# 833.5 to 888.4 ps at SS). The buffer's long wire to the pin is then
# buffered by repair_clock_nets, and later rounds move only the buffer's
# input, to a tree net within $block_clock_retap um of it.
set block_clock_cell BUFx12_ASAP7_75t_L
set block_clock_retap 60
set block_clock_master [[ord::get_db] findMaster $block_clock_cell]
set block_clock_serial 0
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}
proc block_clock_driver {iterm net} {
  set block [ord::get_db_block]
  incr ::block_clock_serial
  set buffer [odb::dbInst_create $block $::block_clock_master "block_clock_buf_$::block_clock_serial"]
  set own [odb::dbNet_create $block "block_clock_net_$::block_clock_serial"]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  $iterm connect $own
  lassign [net_driver_location $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
# the tree net, within reach of the given point, for an arrival aimed at
proc block_clock_tap {px py reach aim {wire 1}} {
  set best ""
  set best_error 1e18
  foreach candidate $::candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
    if {$distance > $reach} continue
    set error [expr {abs($arrival + ($wire ? $::block_clock_wire * $distance : 0.0) - $aim)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# The SRAMs' clock pins, which cts.tcl hung on the register leaf nearest each,
# join the same way, with no insertion of their own. The nearest leaf can be
# a late one, and the wire to an SRAM's pin is long: in the top's sixth clock
# tree record lane 1's table A hung on a leaf 43.8 um away and was clocked
# 83 ps after the mean at FF, and its write-data pins, with the SRAM's 50 ps
# hold time, missed hold by up to 117.5 ps; moved to the leaf nearest the
# mean within 60 um instead, the 24 SRAM clock pins still came out 41 to
# 141 ps after the mean at SS.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend block_clock_pins $iterm
  }
}

set targets {}
set aims {}
set buffers {}
foreach iterm $block_clock_pins {
  set master [[[$iterm getInst] getMaster] getName]
  set target [expr {$register_mean - [block_insertion $master]}]
  dict set targets $iterm $target
  dict set aims $iterm $target
  lassign [$iterm getAvgXY] found px py
  set net [block_clock_tap $px $py $block_clock_reach $target]
  if {$net eq ""} {
    error "block clocks: no ungated tree net within $block_clock_reach um of [[$iterm getInst] getName]"
  }
  dict set buffers $iterm [block_clock_driver $iterm $net]
}
estimate_parasitics -placement
repair_clock_nets
# Each pin more than $block_clock_tolerance ps off its target has its
# driver's input moved to the tree net that corrects it, for up to six rounds.
proc block_clock_retap {pins label} {
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach iterm $pins {
      set target [dict get $::targets $iterm]
      set error [expr {[pin_arrival $iterm] - $target}]
      if {abs($error) <= $::block_clock_tolerance} continue
      # the buffer's input is moved to a tree net whose arrival makes up the error
      set buffer [dict get $::buffers $iterm]
      set input [$buffer findITerm A]
      lassign [$buffer getLocation] bx by
      set source_pin ""
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set source_pin [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
      if {$source_pin eq ""} continue
      set aim [expr {[get_property $source_pin arrival_max_rise] - $error}]
      set net [block_clock_tap $bx $by $::block_clock_retap $aim 0]
      if {$net ne "" && $net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr moved
      }
    }
    puts "$label, round $round: $moved buffer inputs moved"
    if {!$moved} break
  }
}
block_clock_retap $block_clock_pins "block clocks"

# An SRAM clocked at the registers' mean misses hold on its inputs: its 50 ps
# hold time at every corner, and 5% of derate each way on the clock paths that
# it does not share with the registers that write it (about 450 ps at FF),
# left its write data 14 to 115 ps short at FF before repair, while the paths
# from its read data had 6 to 153 ps of hold to spare and its inputs 99 ps of
# setup or more at SS (scratch clock tree on placement 16, runs/top_cts_9.rst).
# Each SRAM's target therefore moves by half the difference between the
# worst hold slack of its read data and of its inputs at FF, scaled to SS by
# the ratio of the register means, earlier where its inputs are the worse,
# so that both sides are left the same slack; the move keeps
# $sram_clock_setup_keep ps of setup slack at SS on the side that it takes
# time from. The SRAMs' drivers are then retapped as above.
set sram_clock_setup_keep 30
proc worst_slack_of {pins kind} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc sram_slacks {inputs outputs} {
  set slacks [list [worst_slack_of $inputs slack_min] [worst_slack_of $outputs slack_min] \
    [worst_slack_of $inputs slack_max] [worst_slack_of $outputs slack_max]]
  if {"" in $slacks} {
    error "block clocks: no slack read on an SRAM's pins"
  }
  return $slacks
}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set sram_sides {}
set sram_taps {}
set clock_scale [expr {[dict get $clock_means ss] / [dict get $clock_means ff]}]
set sram_pins {}
foreach iterm $block_clock_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set term [get_property $pin name]
    if {$term eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  dict set sram_sides $iterm [list $inputs $outputs]
  lassign [sram_slacks $inputs $outputs] in_hold out_hold in_setup out_setup
  set shift [expr {($out_hold - $in_hold) / 2.0 * $clock_scale}]
  if {$shift > 0} {
    set shift [expr {min($shift, max(0.0, $in_setup - $sram_clock_setup_keep))}]
  } else {
    set shift [expr {max($shift, -max(0.0, $out_setup - $sram_clock_setup_keep))}]
  }
  dict set targets $iterm [expr {[dict get $targets $iterm] - $shift}]
  dict set sram_taps $iterm [list [[[dict get $buffers $iterm] findITerm A] getNet] [expr {min($in_hold, $out_hold)}]]
  lappend sram_pins $iterm
  puts [format "%s: hold at FF %.1f ps on its inputs, %.1f ps from its read data; target %.1f ps earlier at SS" \
    $name $in_hold $out_hold $shift]
}
block_clock_retap $sram_pins "SRAM clocks"
# An SRAM whose worse side came out worse than before the move goes back to
# its tap: the tree nets within reach of its driver step coarsely, and a move
# can overshoot.
estimate_parasitics -placement
set restored 0
foreach iterm $sram_pins {
  lassign [dict get $sram_taps $iterm] tap before
  lassign [dict get $sram_sides $iterm] inputs outputs
  lassign [sram_slacks $inputs $outputs] in_hold out_hold
  set input [[dict get $buffers $iterm] findITerm A]
  if {min($in_hold, $out_hold) < $before && [$input getNet] ne $tap} {
    $input disconnect
    $input connect $tap
    incr restored
  }
}
puts "SRAM clocks: $restored of [llength $sram_pins] taken back to their first tap"
estimate_parasitics -placement
foreach iterm $block_clock_pins {
  puts [format "%s/clk on %s arrives at %.1f ps at SS for a target of %.1f ps (register mean %.1f ps)" \
    [[$iterm getInst] getName] [[$iterm getNet] getName] [pin_arrival $iterm] [dict get $targets $iterm] $register_mean]
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
puts [format "register mean after the blocks' clock pins were joined: %.1f ps at SS" [expr {[dict get $clock_means ss] * 1e12}]]

# The multiplexer cells that the grid stage fixed beside the result pin
# registers (FIRM, flow/top_port_registers.tcl) are released before repair:
# repair resizes some of them, and each repair round's legalization moves
# only the new and resized cells, so that a resized FIRM cell stayed on its
# locked neighbours (15 overlaps, DPL-0033, on clock tree 13 of placement
# 18, top_cts_12). The registers stay fixed.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "fixed cells released before repair: $released"

# Registers on port paths are then brought to the clock's mean arrival where
# the stage is asked to (FLOW_PORT_CLOCKS), see flow/port_clocks.tcl.
if {[info exists ::env(FLOW_PORT_CLOCKS)] && $::env(FLOW_PORT_CLOCKS)} {
  source flow/port_clocks.tcl
}

# The port budgets count from the register nearest the clock's mean arrival
# (the constraints' at_mean_arrival), chosen when the constraints were read
# after the tree: before the gates, the blocks and the port registers were
# brought to the mean, and with no parasitics on the tree's new nets. The
# constraints are read again now, so that repair counts the budgets from the
# register nearest the mean of the finished tree. On the database of the
# top's clock tree try I, read without parasitics the constraints took a
# register 103 ps late at SS as the reference, and setup read -229.2 ps
# (TNS -98.7 ns); read with them, a register 10 ps off the mean and
# -134.4 ps (TNS -23.3 ns), in a scratch session (runs/top_route_2.rst).
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budget reference: $key"
}
