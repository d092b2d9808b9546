# Views of the placed tile for the top: FLOW_VIEW is lef, ss, ff or tt, one per
# session, because a session with several corners writes the slow
# clock-to-output into the fast view.

set view $::env(FLOW_VIEW)
set stage views
set stage_corners [expr {$view eq "lef" ? "ss" : $view}]
source flow/load.tcl
read_db $level_out/place/$design.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # The views are timed without the port driver, which the model would
  # otherwise add to every arc, the clock's included, and without derates,
  # which the top applies to the model's arcs itself.
  set source [open constraints/$design.func.sdc]
  set text [read $source]
  close $source
  set filtered [open $out/views_$view.sdc w]
  puts $filtered [regsub -all -line {^(set_driving_cell|set_timing_derate) .*$} $text ""]
  close $filtered
  read_sdc $out/views_$view.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
}
