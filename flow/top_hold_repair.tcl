# Hold repair at the top, in passes.
#
# One call of repair_timing -hold visits each failing endpoint once. On the
# scratch clock tree of placement 16 it took hold at FF from -136.6 ps (TNS
# -232.2 ns on 10,336 endpoints) to -102.0 ps (TNS -82.1 ns) and stopped with
# RSZ-0064; a second call, on the 4,077 endpoints left, put in 2,111 hold
# buffers and left +3.0 ps, the margin asked for (runs/top_cts_9.rst). So at
# the top each hold repair is called again while it gains: up to
# $top_hold_passes calls in all, until hold meets the margin asked for or a
# call takes less than $top_hold_gain of the total negative slack left.
#
# Sourced by flow/block_clocks.tcl (clock tree stage) and by
# flow/settings/dms_top.route.tcl (route, ECO and final stages).
set top_hold_passes 5
set top_hold_gain 0.05
if {[info commands top_hold_repair_timing] eq {}} {
  rename repair_timing top_hold_repair_timing
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [uplevel 1 [list top_hold_repair_timing {*}$args]]
    }
    set margin 0.0
    set index [lsearch -exact $args -hold_margin]
    if {$index >= 0} {
      set margin [lindex $args $index+1]
    }
    set tns [sta::total_negative_slack -min -scene ff]
    for {set pass 1} {$pass <= $::top_hold_passes} {incr pass} {
      uplevel 1 [list top_hold_repair_timing {*}$args]
      set worst [sta::worst_slack -min -scene ff]
      set before $tns
      set tns [sta::total_negative_slack -min -scene ff]
      puts [format "hold repair pass %d: worst slack %.1f ps, TNS %.1f ps at FF" $pass $worst $tns]
      if {$worst >= $margin || $tns >= 0.0} break
      if {$before < 0.0 && ($tns - $before) < -$::top_hold_gain * $before} break
    }
  }
}
