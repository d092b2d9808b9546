# Views of the tile for the top: FLOW_VIEW is lef, ss, ff or tt, one per
# session, because a session with several corners writes the slow
# clock-to-output into the fast view. FLOW_VIEW_STAGE names the database and
# FLOW_VIEW_DIR the folder (views; views_place and views_early for the top's
# placement and clock tree).

set view $::env(FLOW_VIEW)
set source_stage $::env(FLOW_VIEW_STAGE)
set stage $::env(FLOW_VIEW_DIR)
set stage_corners [expr {$view eq "lef" ? "ss" : $view}]
source flow/load.tcl
read_db $level_out/$source_stage/$design.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  # The views are timed without the port driver, which the model would
  # otherwise add to every arc, the clock's included, and without derates,
  # which the top applies to the model's arcs itself. The clock is propagated
  # through the built tree.
  set ::clock_tree_built 1
  set source [open constraints/$design.func.sdc]
  set text [read $source]
  close $source
  set filtered [open $out/views_$view.sdc w]
  puts $filtered [regsub -all -line {^(set_driving_cell|set_timing_derate) .*$} $text ""]
  close $filtered
  read_sdc $out/views_$view.sdc
  if {$source_stage eq "final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${design}_$view.spef
    read_spef $out/${design}_$view.spef
  } else {
    # Views of an unrouted tile let the top start early, with estimated wires
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
}
