# ECO on the routed database. The last setup misses at SS are mended by
# swapping cells on the failing paths to a faster threshold flavour of the same
# size, and hold misses at FF by swapping cells on those paths to a slower one.
# The flavours of a cell share its layout apart from the implant, so no cell
# moves, no wire changes and no net is routed again; only the GDS is written
# again. The timing is that of the route stage's extracted parasitics.
#
# Misses that the swaps leave (at the top, those that the tile's final views
# bring, since the top routes on the tile's early views) get repair with new
# cells, in one pass ("nets") or up to two ("whole", below): the cells
# already placed are locked, repair adds and
# sizes cells, the new and changed ones are legalized, and the nets on their
# pins lose their wires. FLOW_ECO_ROUTE says what is routed again: "nets"
# (the default, the top) those nets alone, "whole" (the tile) every signal
# net, whose wires are all destroyed so that the detailed router routes the
# whole level from its global route guides, as the route stage does. The
# stage then extracts its own parasitics.

set stage eco
set stage_corners {ss ff}
set eco_route [expr {[info exists ::env(FLOW_ECO_ROUTE)] ? $::env(FLOW_ECO_ROUTE) : "nets"}]
if {$eco_route ni {nets whole}} {
  error "FLOW_ECO_ROUTE is nets, whole or unset, not $eco_route"
}
source flow/load.tcl
source flow/settings/$design.route.tcl
source flow/reroute.tcl
read_db $level_out/route/$design.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set spef $level_out/route/$design.spef
# A swap leaves the annotation of the nets at its pins unusable, so the
# parasitics are read again after every round; no wire changes.
proc read_parasitics {} {
  foreach corner $::stage_corners {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
# The constraints are read once the parasitics are, since the port budgets
# count from the register nearest the clock's mean arrival, which is only
# that register with the wires' parasitics.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Rounds of swaps, the paths taken in each, the slack aimed at (ps) and the
# slack that a swap must leave on the other check. The hold target is the
# level's own hold margin, and at least 5 ps. The repair with new cells aims
# at the same target.
set eco_rounds 6
set eco_paths 500
set eco_setup_target 2
set eco_hold_target [expr {max(5, $hold_margin)}]
set eco_hold_guard [expr {$eco_hold_target + 3}]
# buffer for loads over their slew limit
set eco_slew_buffer BUFx4_ASAP7_75t_L
set eco_setup_guard 15

set figures [open $out/$stage.txt w]
proc figure {line} {
  puts $::figures $line
  flush $::figures
  puts $line
}
proc timing_figures {label} {
  figure [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold worst slack %.1f ps, TNS %.1f ps at FF" $label \
    [sta::worst_negative_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}
timing_figures "routed"

# threshold flavours from slow to fast, as the kit names them
set flavours {R L SL}
set dont_use_names {}
foreach cell [get_lib_cells $dont_use_cells] {
  lappend dont_use_names [get_property $cell name]
}

# The master that a swap gives, or "" where the cell has no such flavour or
# the flavour is not to be used.
proc swapped_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $base[lindex $::flavours $index]
  if {[lsearch -exact $::dont_use_names $name] >= 0} {
    return ""
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Cells of the clock network keep their flavour, since the tree was balanced
# with them.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# instances that drive a pin of a path, in path order, each with that pin
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_property $cell full_name]
    if {![dict exists $cells $name]} {
      dict set cells $name [list [get_property $pin full_name] [sta::sta_to_db_inst $cell]]
    }
  }
  return $cells
}

proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TAPCELL} $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[regexp {_SL$} $master]} {
      incr count
    }
  }
  return [list $count $cells]
}

set swaps 0
set log [open $out/${stage}_swaps.txt w]
proc swap {name inst master reason} {
  puts $::log "$name [[$inst getMaster] getName] $master $reason"
  replace_cell $name $master
  incr ::swaps
}

# Rounds of swaps: setup, then hold. PASS labels the figures.
proc swap_rounds {pass} {
  global eco_rounds eco_paths eco_setup_target eco_hold_target eco_hold_guard eco_setup_guard
  # Setup: each round takes the failing paths at SS and moves every cell on
  # them one flavour faster, unless the cell's own hold slack at FF is within
  # the margin.
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    # The paths are read in full before any swap, since a swap frees them.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_setup_target] {
      dict for {name entry} [path_cells $path_end] {
        dict set candidates $name $entry
      }
    }
    if {![dict size $candidates]} break
    set moved 0
    dict for {name entry} $candidates {
      lassign $entry pin inst
      if {[on_clock_net $inst]} continue
      set master [swapped_master [[$inst getMaster] getName] 1]
      if {$master eq ""} continue
      set hold_slack [get_property [get_pins $pin] slack_min]
      if {$hold_slack ne "" && $hold_slack < $eco_hold_guard} continue
      swap $name $inst $master setup
      incr moved
    }
    read_parasitics
    timing_figures "${pass}setup round $round, $moved cells faster"
    if {!$moved} break
  }

  # Hold: each round takes the failing paths at FF and moves cells on them one
  # flavour slower, where the cell's setup slack at SS has room for it.
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_hold_target] {
      lappend candidates [path_cells $path_end]
    }
    if {![llength $candidates]} break
    set moved 0
    foreach cells $candidates {
      dict for {name entry} $cells {
        lassign $entry pin inst
        if {[on_clock_net $inst]} continue
        set master [swapped_master [[$inst getMaster] getName] -1]
        if {$master eq ""} continue
        set setup_slack [get_property [get_pins $pin] slack_max]
        if {$setup_slack eq "" || $setup_slack < $eco_setup_guard} continue
        swap $name $inst $master hold
        incr moved
        break
      }
    }
    read_parasitics
    timing_figures "${pass}hold round $round, $moved cells slower"
    if {!$moved} break
  }
}
swap_rounds ""

# repair with new cells, where the swaps left misses or a pin's slew is over
# its limit at either corner on the extracted parasitics
# load pins over their slew limit, by net: {net {pin ...} ...}. A driver pin
# over its limit, such as a register's QN pin whose taps are spread out, puts
# every load pin of its net in the list.
proc slew_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads {}
  set whole {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      set pins [get_pins $pin]
      set direction [get_property $pins direction]
      set net_object [get_nets -of_objects $pins]
      set net [get_full_name $net_object]
      if {![dict exists $::slew_drivers $net]} {
        set driver [get_pins -of_objects $net_object -filter "direction == output"]
        if {[llength $driver] == 1} {
          dict set ::slew_drivers $net [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        }
      }
      if {$direction eq "output"} {
        set all {}
        foreach load [get_pins -of_objects $net_object -filter "direction == input"] {
          lappend all [get_full_name $load]
        }
        if {![llength $all]} {
          error "slew violation on the driver $pin, whose net has no load pin"
        }
        dict set loads $net $all
        dict set whole $net 1
        continue
      }
      if {$direction ne "input"} {
        error "slew violation on $pin, which is neither a load nor a driver pin"
      }
      if {[dict exists $whole $net]} continue
      if {![dict exists $loads $net] || [lsearch -exact [dict get $loads $net] $pin] < 0} {
        dict lappend loads $net $pin
      }
    }
  }
  return $loads
}
# In whole mode the repair lays every wire again, which moves a load's slew
# by several percent, so loads above (1 - eco_slew_margin) of the kit's limit
# (its default_max_transition, 320 ps) count as over it while the loads to
# buffer are chosen, and the repair runs again, up to eco_repair_passes times
# in all, while the new extraction leaves misses or slew violations.
set kit_slew_limit 320
set eco_slew_margin [expr {$eco_route eq "whole" ? 0.15 : 0.0}]
set eco_repair_passes [expr {$eco_route eq "whole" ? 2 : 1}]
# Hold repair with new cells aims at the hold target; in whole mode, which
# lays every wire again from the global route as the route stage does, it aims
# where the route stage's hold repair does (route_hold_margin, where the
# level's route settings give one).
set eco_hold_repair_margin $eco_hold_target
if {$eco_route eq "whole" && [info exists route_hold_margin]} {
  set eco_hold_repair_margin [expr {max($eco_hold_target, $route_hold_margin)}]
}
for {set pass 1} {$pass <= $eco_repair_passes} {incr pass} {
  set setup_worst [sta::worst_slack -max -scene ss]
  set hold_worst [sta::worst_slack -min -scene ff]
  if {$eco_slew_margin > 0} {
    set_max_transition [expr {(1.0 - $eco_slew_margin) * $kit_slew_limit}] [current_design]
  }
  set slew_violations [sta::max_slew_violation_count]
  set slew_drivers {}
  set slew_loads [slew_loads]
  figure [format "repair pass %d: pins over %.0f%% of their slew limit: %d, on %d nets" $pass [expr {100.0 * (1.0 - $eco_slew_margin)}] $slew_violations [dict size $slew_loads]]
  if {$slew_violations > 0 && ![dict size $slew_loads]} {
    error "$slew_violations slew violations, none read from the report"
  }
  if {$eco_slew_margin > 0} {
    set_max_transition $kit_slew_limit [current_design]
  }
  if {$setup_worst >= 0 && $hold_worst >= $eco_hold_target && $slew_violations == 0} {
    break
  }
    # master and placement status of every cell before the repair
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    # The resizer estimates every net it looks at again from the global
    # route, on which loads over their limit on the extracted parasitics can
    # be within it, so those loads get a buffer of their own, net by net,
    # halfway between their driver and their centre: at their centre, the
    # buffer in front of the one register of a long input wire would drive
    # that whole wire.
    dict for {net pins} $slew_loads {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {$sum_x / [llength $pins]}]
      set y [expr {$sum_y / [llength $pins]}]
      # halfway from the driver, which splits the wire's resistance and
      # capacitance between the two stages
      if {[dict exists $slew_drivers $net]} {
        lassign [dict get $slew_drivers $net] driver_x driver_y
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      insert_buffer -net $net -load_pins $pins -buffer_cell $eco_slew_buffer \
        -buffer_name eco_slew -net_name eco_slew_net -location $location
      figure [format "slew: %d loads of %s behind a new %s at (%.2f, %.2f) um" [llength $pins] $net \
        $eco_slew_buffer {*}$location]
    }
    if {[sta::worst_slack -max -scene ss] < 0} {
      repair_timing -setup -setup_margin $eco_setup_target -max_passes 4 -skip_last_gasp
    }
    if {[sta::worst_slack -min -scene ff] < $eco_hold_repair_margin} {
      unset_case_analysis [get_ports scan_en]
      repair_timing -hold -hold_margin $eco_hold_repair_margin -max_buffer_percent 5
      set_case_analysis 0 [get_ports scan_en]
    }
    # the cells that repair added or changed; the rest are locked while these
    # are legalized
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } else {
        lappend changed $inst
      }
    }
    detailed_placement -max_displacement $legalize_displacement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
    figure "repair with new cells: [llength $changed] cells added or changed, [llength $nets] nets routed again"
    destroy_wires $nets
    global_route -end_incremental
    # The clock tree's nets with a non-default rule lose it before the detailed
    # route, since routes read again from the database with the rule give
    # metal spacing markers against the supply rails on M1 and M2. Their wires
    # keep the rule's width and spacing where the router does not touch them.
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    if {$eco_route eq "whole"} {
      set signal_nets {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend signal_nets $net
        }
      }
      destroy_wires $signal_nets
      figure "whole level routed again: [llength $signal_nets] signal nets lose their wires"
    }
    set violations [detailed_route_attempts $out/eco_drc.rpt]
    if {$violations > 0} {
      write_db $out/$design.drc.odb
      error "the ECO's detailed route leaves $violations violations, see $out/eco_drc.rpt"
    }
    # Extraction drops the router's patches (minimum-area fills) from the
    # database it runs on (route.tcl), and the stage writes its database after
    # the swaps below, so the routed database is extracted in a session of its
    # own (flow/extract.tcl).
    write_db $out/$design.routed.odb
    set spef $out/$design.spef
    exec env EXTRACT_DB=$out/$design.routed.odb EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
      > $out/extract.log 2>@1
    read_parasitics
    timing_figures "after repair with new cells, extracted"
    figure "pins over their slew limit, extracted: [sta::max_slew_violation_count]"
    # The new cells' nets were repaired on global-route parasitics; swaps
    # again on the extracted ones.
    swap_rounds "extracted, "
}
close $log

lassign [slvt_count] slvt cells
figure [format "eco: %d swaps, SLVT %d of %d cells, %.1f%%" $swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
timing_figures "after the ECO"
# What the ECO leaves under its targets is written as a miss: setup under 0 at
# SS, hold under the level's hold target at FF, pins over their slew limit.
set setup_worst [sta::worst_slack -max -scene ss]
set hold_worst [sta::worst_slack -min -scene ff]
set slew_violations [sta::max_slew_violation_count]
if {$setup_worst < 0} {
  figure [format "miss: setup WNS %.1f ps at SS after the ECO" $setup_worst]
}
if {$hold_worst < $eco_hold_target} {
  figure [format "miss: hold worst slack %.1f ps at FF after the ECO, under the hold target of %.1f ps" \
    $hold_worst $eco_hold_target]
}
if {$slew_violations > 0} {
  figure "miss: $slew_violations pins over their slew limit after the ECO"
}
close $figures

write_db $out/$design.odb
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance} \
  -format full_clock_expanded > $out/${stage}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/${stage}_hold.rpt
