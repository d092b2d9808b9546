# Route stage, second step: the markers that the detailed router still
# counted after its rounds are looked for again on the written database, in a
# session of its own.
#
# Within the route stage's session, the router can keep reporting a marker
# against a pin's old place after a reroute round has moved the cell and
# routed the net to its new place. This step runs only where route.tcl ran to
# its end (its antenna check passed) and stopped on the router's count alone.
# It runs check_drc on a box around each remaining marker, checks that every
# signal net with two or more pins has a wire and that the placement is
# legal, and then goes on as route.tcl would have: the database, extraction
# and the timing reports.
#
# The check is held to the markers' boxes: over the whole die, check_drc in a
# new session reads small spacing, end-of-line and width markers that the
# router's own count, in the stage, does not hold, and over the whole tile at
# once it took 39 GB within four minutes (tile back end 8). The kit's deck on
# the GDS, in sign-off, is the whole-die check.

set stage route
set stage_corners {ss ff}
source flow/load.tcl
source flow/settings/$design.route.tcl

# route.tcl's figures must end with a passed antenna check after the rounds;
# the lines that an earlier run of this step added are dropped
set source [open $out/$stage.txt]
set lines [split [string trim [read $source]] "\n"]
close $source
set last [lsearch -regexp $lines {^antenna: }]
if {$last < 1 || [lindex $lines $last] ne "antenna: 0 nets in violation"
    || ![regexp {^detailed route( after reroute round \d+)?: \d+ violations$} [lindex $lines $last-1]]} {
  error "route.tcl did not end on the router's count alone; see $out/$stage.txt"
}
set source [open $out/$stage.txt w]
puts $source [join [lrange $lines 0 $last] "\n"]
close $source
read_db $out/$design.drc.odb
set block [ord::get_db_block]

set figures [open $out/$stage.txt a]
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

# the router's rules in a box around each marker that it left
source flow/reroute.tcl
set boxes [violation_boxes $out/route_drc.rpt]
if {![llength $boxes]} {
  error "no marker read from $out/route_drc.rpt"
}
set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set violations 0
set report $out/route_check_drc.rpt
set merged [open $report w]
set index 0
foreach box $boxes {
  lassign $box layer xlo ylo xhi yhi
  set box_report $out/route_check_drc_$index.rpt
  file delete $box_report
  drt::check_drc -box [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]] \
    -output_file $box_report
  if {![file exists $box_report]} {
    error "check_drc wrote no report ($box_report)"
  }
  set source [open $box_report]
  set text [read $source]
  close $source
  puts -nonewline $merged $text
  set found [regexp -all -line {^violation type} $text]
  figure [format "check around the marker on %s at (%.3f, %.3f) um in a new session: %d violations" $layer \
    [expr {$xlo / double([$block getDbUnitsPerMicron])}] [expr {$ylo / double([$block getDbUnitsPerMicron])}] $found]
  incr violations $found
  incr index
}
close $merged

# Signal nets with two or more pins and no wire at all: the router's rules
# don't see an open.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
figure "signal nets with two or more pins and no wire: [llength $open_nets]"

# Cells on legal sites, without overlaps: check_drc in a box reads only some
# of the shorts between the pins of two overlapping cells (route-check-bad in
# the Makefile).
set placement_legal [expr {![catch {check_placement -verbose} placement_message]}]
figure "placement check: [expr {$placement_legal ? {legal} : {failed}}]"
if {$violations > 0 || [llength $open_nets] > 0 || !$placement_legal} {
  error "the routed database fails the check: $violations violations (see $report),\
    [llength $open_nets] nets without a wire ([lrange $open_nets 0 9]),\
    placement [expr {$placement_legal ? {legal} : "failed: $placement_message"}]"
}

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# as route.tcl from here: the database is written ahead of extraction
write_db $out/$design.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner $stage_corners {
  read_spef -corner $corner $out/$design.spef
}
# The constraints are read once the parasitics are, since the port budgets
# count from the register nearest the clock's mean arrival.
read_sdc constraints/$design.func.sdc
timing_figures "detailed route, extracted"
close $figures

report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance} \
  -format full_clock_expanded > $out/${stage}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/${stage}_hold.rpt
