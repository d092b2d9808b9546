# Bad input for the route stage's second step (flow/route_check.tcl): the
# tile's routed database with one cell moved onto another, so that their pins
# short, and a route stage's figures and marker report that point at it.
# Written into $FLOW_OUT/route; the Makefile's route-check-bad target runs
# route_check.tcl on it and requires the check to refuse it.

set out $::env(FLOW_OUT)/route
file mkdir $out
read_db build/dms_tile/route/dms_tile.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first placed logic cell in the database's order goes onto the next one
# of the same master that shares no signal net with it, so that each of its
# pins lies on the same pin of the other, on another net.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set moved ""
set target ""
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {$moved eq ""} {
    set moved $inst
    set moved_nets [signal_nets $inst]
    continue
  }
  if {[$inst getMaster] ne [$moved getMaster]} continue
  set shared 0
  foreach name [signal_nets $inst] {
    if {$name in $moved_nets} {
      set shared 1
    }
  }
  if {!$shared} {
    set target $inst
    break
  }
}
if {$moved eq "" || $target eq ""} {
  error "no two placed cells found"
}
lassign [$target getLocation] x y
$moved setOrient [$target getOrient]
$moved setLocation $x $y
puts "moved [$moved getName] onto [$target getName] ([[$moved getMaster] getName]) at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
write_db $out/dms_tile.drc.odb

set box [$target getBBox]
set report [open $out/route_drc.rpt w]
puts $report "violation type: Short"
puts $report "\tsrcs: inst:[$moved getName] inst:[$target getName]"
puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M1" \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
close $report

set figures [open $out/route.txt w]
puts $figures "detailed route: 1 violations"
puts $figures "antenna: 0 nets in violation"
close $figures
