# Scan flop swap: each flop becomes its SDFH or SDFL twin. The kit's scan
# cells can't go through scan_replace (it crashes on ASAP7), so the swap is
# done on the database. Until the chains are stitched after placement, each
# scan input takes its own flop's output, which keeps shift mode harmless.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavor]
      && [dict exists $scan_twin $base]} {
    lappend flops [list $inst [dict get $scan_twin $base]_ASAP7_75t_$flavor]
  }
}

foreach flop $flops {
  lassign $flop inst twin_name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $connections QN]
}
puts "scan swap: [llength $flops] flops"

# Chain plan: the clock that reaches each scan flop, through any clock gate
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return unknown
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [$inst getName]
  }
}
set plan [open $out/scan_plan.txt w]
dict for {clock chains} $scan_chains {
  set count [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]
  puts $plan [format "%-8s %6d flops %3d chains of up to %d" $clock $count $chains \
    [expr {($count + $chains - 1) / $chains}]]
}
dict for {clock names} $domains {
  if {![dict exists $scan_chains $clock]} {
    puts $plan "$clock [llength $names] flops with no chain planned"
    error "scan flops clocked from $clock have no chain planned"
  }
}
close $plan
