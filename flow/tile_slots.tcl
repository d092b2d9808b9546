# Register slots: the position, normal and height pipeline registers stand in
# bit-sliced columns across the short axis, bit b of every group in column b
# from the west. They are found by name and fixed before global placement, so
# the logic is placed around them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

# rows from north to south, with the sites that taps already hold
set rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {
  list $row [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getSiteCount]
}]]
set used {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row y x0
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    for {set s [expr {([$box xMin] - $x0) / $site_width_dbu}]} {$s * $site_width_dbu + $x0 < [$box xMax]} {incr s} {
      dict set used [list $row $s] 1
    }
  }
}

proc sites_free {row x0 first count} {
  for {set s $first} {$s < $first + $count} {incr s} {
    if {[dict exists $::used [list $row $s]]} {
      return 0
    }
  }
  return 1
}

# registers of each column, ranked by pipeline stage and then by group
set columns {}
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {\\?\[(\d+)\\?\]$} $name -> index]} continue
  set rank 0
  foreach group $slot_groups {
    lassign $group pattern width
    if {[regexp $pattern $name]} {
      set column [expr {min($index % $width, $slot_columns - 1)}]
      regexp {_s(\d+)_} $name -> stage
      dict lappend columns $column [list [scan $stage %d] $rank $index $name $inst]
      incr members
      break
    }
    incr rank
  }
}
if {$members == 0} {
  error "no register matches the slot groups"
}

# nearest free sites to each slot, searched within 4 rows and 3.2 um
set offsets {}
for {set row_step -4} {$row_step <= 4} {incr row_step} {
  for {set site_step -60} {$site_step <= 60} {incr site_step} {
    lappend offsets [list [expr {abs($row_step) * $row_height + abs($site_step) * $site_width}] $row_step $site_step]
  }
}
set offsets [lsort -real -index 0 $offsets]
set core_width [expr {[$core xMax] - [$core xMin]}]
set row_count [llength $rows]
set slots [open $out/slots.txt w]
dict for {bit entries} $columns {
  set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]]
  set x_target [expr {[$core xMin] + ($bit + 0.5) * $core_width / $slot_columns}]
  set count [llength $entries]
  set k 0
  foreach entry $entries {
    set inst [lindex $entry end]
    set width [expr {[[$inst getMaster] getWidth] / $site_width_dbu}]
    set row_target [expr {int(($k + 0.5) * $row_count / $count)}]
    set found 0
    foreach offset $offsets {
      lassign $offset cost row_step site_step
      set row_index [expr {$row_target + $row_step}]
      if {$row_index < 0 || $row_index >= $row_count} continue
      lassign [lindex $rows $row_index] row y x0 sites
      set first [expr {round(($x_target - $x0) / double($site_width_dbu)) - $width / 2 + $site_step}]
      if {$first < 0 || $first + $width > $sites || ![sites_free $row $x0 $first $width]} continue
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x0 + $first * $site_width_dbu}] $y
      $inst setPlacementStatus FIRM
      for {set s $first} {$s < $first + $width} {incr s} {
        dict set used [list $row $s] 1
      }
      puts $slots [format "%-48s bit %2d  %8.3f %8.3f" [$inst getName] $bit \
        [expr {($x0 + $first * $site_width_dbu) / $dbu}] [expr {$y / $dbu}]]
      set found 1
      break
    }
    if {!$found} {
      error "no free site near the slot of [$inst getName] (column $bit, row $row_target, entry $k of $count)"
    }
    incr k
  }
}
close $slots
puts "register slots: $members registers in [dict size $columns] columns"
