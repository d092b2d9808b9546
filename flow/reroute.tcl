# Routing again only some nets of a routed database: the nets named in the
# detailed router's remaining markers, or the nets of cells that an ECO added
# or moved. Their wires are destroyed and they are routed again from their
# guides; every other net keeps its route. Sourced by route.tcl and eco.tcl after
# load.tcl; they define the procedure figure.

# Nets named in a detailed-route report: net:NAME, or iterm:INST/PIN for the
# net on that pin. Supply nets are left out.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach token [split [string trim $sources] " "] {
      set net NULL
      if {[regexp {^net:(.+)$} $token -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $token -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $pin]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $source
  return $nets
}

# Markers of a detailed-route report as {layer xlo ylo xhi yhi}, in database
# units.
proc violation_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> xlo ylo xhi yhi layer]} {
      set box [list $layer]
      foreach value [list $xlo $ylo $xhi $yhi] {
        lappend box [expr {round($value * $dbu)}]
      }
      lappend boxes $box
    }
  }
  close $source
  return $boxes
}

# Cells with a pin within margin of a marker move to the nearest free sites
# of their own row or the rows around (within 10 um), never back onto their
# own sites; the nets on their signal pins are returned. Cells that placement
# fixed (FIRM: the tile's register slots) or locked stay. Moving the cells
# frees the pin that a short can lie over when neither named net has a wire
# in the marker's box.
proc move_cells_at_boxes {boxes margin} {
  set block [ord::get_db_block]
  set nets {}
  if {![llength $boxes]} {
    return $nets
  }
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin_box [$iterm getBBox]
      foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        if {[$pin_box xMin] < $xhi + $margin && [$pin_box xMax] > $xlo - $margin
            && [$pin_box yMin] < $yhi + $margin && [$pin_box yMax] > $ylo - $margin} {
          if {[lsearch -exact $moving $inst] < 0} {
            lappend moving $inst
          }
        }
      }
    }
  }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach inst $moving {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    set best_distance [expr {3 * $reach}]
    set near {}
    foreach other [$block getInsts] {
      if {![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {abs([$other_box yMin] - $y) > 2 * $reach} continue
      if {[$other_box xMax] < $x - $reach - $width || [$other_box xMin] > $x + $reach + $width} continue
      lappend near [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    foreach obstruction [$block getBlockages] {
      set blockage_box [$obstruction getBBox]
      lappend near [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      if {abs($row_y - $y) > $reach} continue
      set site [[$row getSite] getWidth]
      set row_end [expr {$row_x + [$row getSiteCount] * $site}]
      set height [[$row getSite] getHeight]
      # occupied intervals of the row near the cell, its own place included
      set taken {}
      foreach other $near {
        lassign $other other_xlo other_ylo other_xhi other_yhi
        if {$other_yhi <= $row_y || $other_ylo >= $row_y + $height} continue
        lappend taken [list $other_xlo $other_xhi]
      }
      set first [expr {max(0, ($x - $reach - $row_x) / $site)}]
      set last [expr {min([$row getSiteCount], ($x + $reach - $row_x) / $site + 1)}]
      for {set s $first} {$s < $last} {incr s} {
        set left [expr {$row_x + $s * $site}]
        set right [expr {$left + $width}]
        if {$right > $row_end} break
        if {$left == $x && $row_y == $y} continue
        set distance [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$distance >= $best_distance} continue
        set free 1
        foreach interval $taken {
          if {[lindex $interval 0] < $right && [lindex $interval 1] > $left} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $left $row_y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
    if {![llength $best]} {
      figure "no free sites within 10 um for [$inst getName]"
      continue
    }
    lassign $best new_x new_y orient
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    figure [format "moved %s by %.3f um, %.3f um" [$inst getName] \
      [expr {($new_x - $x) / double([$block getDbUnitsPerMicron])}] \
      [expr {($new_y - $y) / double([$block getDbUnitsPerMicron])}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {[llength $moving]} {
    check_placement -verbose
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing of what has no wire, then rounds on the nets of the
# markers left; returns the count of violations at the end. The database and
# the router's report are written before the rounds (DESIGN.drc.odb and
# ROUTE_drc_first.rpt beside the report), since each round runs the router's
# first iteration over the whole die again and a stopped run would lose the
# route; with resume set, the rounds start from that database, already read,
# and that report. Before the rounds every net loses the tree's non-default
# rule (double spacing), as in the ECO (flow/eco.tcl), since a detailed route
# over wires that carry the rule reads metal spacing markers against the
# rails on them. The wires keep the rule's width and spacing where the router
# does not touch them.
#
# Round 1 takes the nets that the markers name; no cell moves. Later rounds
# take those and the nets of the cells with a pin within 0.1 um of a marker,
# which move first (move_cells_at_boxes).
proc detailed_route_rounds {report {resume 0}} {
  set first [file rootname $report]_first.rpt
  if {$resume} {
    if {![file exists $first]} {
      error "no report of the saved route ($first)"
    }
    file copy -force $first $report
    set source [open $report]
    set violations [regexp -all -line {^violation type} [read $source]]
    close $source
    figure "rounds from the first detailed route's report: $violations violations"
  } else {
    detailed_route -output_drc $report -droute_end_iter $::droute_end_iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    figure "detailed route: $violations violations"
    if {$violations > 0} {
      write_db $::out/$::design.drc.odb
      file copy -force $report $first
      set ::detailed_route_saved 1
    }
  }
  set margin [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$violations > 0 && $::droute_repair_rounds > 0} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }
  for {set round 1} {$violations > 0 && $round <= $::droute_repair_rounds} {incr round} {
    set named [violation_nets $report]
    set boxes [violation_boxes $report]
    set nets $named
    set more {}
    if {$round > 1} {
      set more [move_cells_at_boxes $boxes $margin]
    }
    foreach net $more {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    if {![llength $nets]} break
    set names {}
    foreach net $nets {
      lappend names [$net getName]
    }
    figure "reroute round $round: [llength $nets] nets: [join $names { }]"
    destroy_wires $nets
    detailed_route -output_drc $report -droute_end_iter $::droute_end_iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    figure "detailed route after reroute round $round: $violations violations"
  }
  return $violations
}

# The detailed router, on a routed database read from disk, can stop on a
# pin for which it finds no access point (DRT-1231), on a net that was not
# touched, such as the scan enable pin of a result register. The net on each
# such pin then loses its wire too, and the detailed route runs again, at
# most $detailed_route_attempts times in all; where the stop came in a round,
# the rounds start again from the first route's report, on the wires left.
set detailed_route_attempts 6
proc detailed_route_attempts {report {resume 0}} {
  set block [ord::get_db_block]
  set ::detailed_route_saved 0
  for {set attempt 1} {1} {incr attempt} {
    if {$::detailed_route_saved} {
      set resume 1
    }
    utl::teeStringBegin
    set failed [catch {detailed_route_rounds $report $resume} result]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt >= $::detailed_route_attempts || ![llength $pins]} {
      error $result
    }
    set nets {}
    foreach {match pin} $pins {
      if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
        error "pin name not read: $pin"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
        error "no net found on $pin"
      }
      set net [[$inst findITerm $term] getNet]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        figure "detailed route attempt $attempt stopped: no access point for $pin; its net [$net getName] loses its wire"
      }
    }
    destroy_wires $nets
  }
}
