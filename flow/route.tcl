# Routing: global route and repair on its parasitics, then detailed route,
# antenna check and the router's own DRC count

set stage route
set stage_corners {ss ff}
source flow/load.tcl
source flow/settings/$design.route.tcl
source flow/reroute.tcl
# FLOW_RESUME=global starts from the database saved after global route and
# its repair, so that only detailed routing runs again; FLOW_RESUME=detailed
# starts from the database saved after the first detailed route
# (DESIGN.drc.odb), so that only its rounds run again.
set resume_from [expr {[info exists ::env(FLOW_RESUME)] ? $::env(FLOW_RESUME) : ""}]
if {$resume_from ni {"" global detailed}} {
  error "FLOW_RESUME is global, detailed or unset, not $resume_from"
}
set resume [expr {$resume_from ne ""}]
if {$resume_from eq "global"} {
  read_db $out/$design.global.odb
} elseif {$resume_from eq "detailed"} {
  read_db $out/$design.drc.odb
  # the figures up to the first detailed route stay; a stopped round's go
  set source [open $out/$stage.txt]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set last [lsearch -regexp $lines {^detailed route: \d+ violations$}]
  if {$last < 0} {
    error "no first detailed route in $out/$stage.txt"
  }
  set source [open $out/$stage.txt w]
  puts $source [join [lrange $lines 0 $last] "\n"]
  close $source
} else {
  read_db $level_out/cts/$design.odb
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set figures [open $out/$stage.txt [expr {$resume ? "a" : "w"}]]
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

# Congestion is reported rather than thrown, so that the stage can write the
# number of overflowing global cells before it stops.
proc route_globally {args} {
  set report $::out/congestion.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report {*}$args
  set overflow 0
  if {[file exists $report]} {
    set source [open $report]
    set overflow [regexp -all -line {^violation type} [read $source]]
    close $source
  }
  return $overflow
}

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$resume_from eq "detailed"} {
  # the saved database keeps its guides and wires
} elseif {$resume_from eq "global"} {
  route_globally
  estimate_parasitics -global_routing
  timing_figures "resumed after repair"
} else {
  set overflow [route_globally -verbose]
  figure "global route: $overflow global cells over capacity"
  if {$overflow > 0} {
    error "global route overflows in $overflow global cells, see $out/congestion.rpt"
  }
  estimate_parasitics -global_routing
  timing_figures "global route"

  # repair on global-route parasitics
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -max_passes 4 -skip_last_gasp
  # Scan enable is free during hold repair, so that the scan paths between
  # neighbouring flops, which sign-off times in shift mode, get buffers too.
  unset_case_analysis [get_ports scan_en]
  set margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement $legalize_displacement
  check_placement
  set overflow [route_globally -end_incremental]
  figure "global route after repair: $overflow global cells over capacity"
  if {$overflow > 0} {
    error "global route after repair overflows in $overflow global cells, see $out/congestion.rpt"
  }
  estimate_parasitics -global_routing
  timing_figures "after repair"
  write_db $out/$design.global.odb
}

# detailed route, then rounds on the nets of the markers left (flow/reroute.tcl)
set violations [detailed_route_attempts $out/route_drc.rpt [expr {$resume_from eq "detailed"}]]

# Antennas. The kit's technology LEF has no antenna rules, and it has no
# diode cell, so a violation found here can only stop the stage.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
figure "antenna: $antenna_nets nets in violation"
if {$antenna_nets > 0 && $antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations 5
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_end_iterations -verbose 1
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
  figure "antenna after repair: $antenna_nets nets in violation"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $out/antenna.rpt"
}

if {$violations > 0} {
  # kept for a look at the markers and for an ECO on the few nets involved
  write_db $out/$design.drc.odb
  error "detailed route leaves $violations violations, see $out/route_drc.rpt and $out/$design.drc.odb"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/$design.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner $stage_corners {
  read_spef -corner $corner $out/$design.spef
}
timing_figures "detailed route, extracted"
close $figures

report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance} \
  -format full_clock_expanded > $out/${stage}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/${stage}_hold.rpt
