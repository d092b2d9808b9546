# Synthesis in Yosys: yosys -c flow/synth.tcl, with DESIGN and FLOW_OUT set

yosys -import
set design $::env(DESIGN)
set out $::env(FLOW_OUT)/synth
source flow/platform.tcl
source flow/settings/$design.tcl
file mkdir $out

# cell and macro views
set ss_libs [stdcell_libs SS]
foreach lib $ss_libs {
  read_liberty -lib $lib
}
foreach macro $synth_macros {
  read_liberty -lib [sram_lib $macro]
}

# RTL, with the SRAM models left out since the macros stand in for them
if {[info exists ::env(FLOW_RTL)]} {
  set rtl_files $::env(FLOW_RTL)
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}
set slang_args [list --top $top_module --ignore-assertions]
foreach module [concat dms_clock_gate $synth_blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# The front end copies a black box's internal constants onto its instances as
# parameters, which the macro views don't have.
foreach module $synth_blackboxes {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s*parameter \\(\S+) } $line -> name]} {
      dict set names $name 1
    }
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
# The kit's adder map is left out and synth runs without ABC, so wide sums
# become Kogge-Stone prefix networks instead of chains of the kit's slow full adders.
synth -top $top_module -flatten -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# clock gates
techmap -map flow/clock_gate_map.v
yosys rename -wire

# flops, from the LVT library, with no flop that lacks a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline [stdcell_libs SS $flop_vt] *SEQ*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping against the clock period at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# Register names: the RTL name with _reg before its indices, so that scripts find them
yosys cd $top_module
foreach cell [split [string trim [tee -q -s result.string select -list t:DFF* t:SDF*]] "\n"] {
  set name [string range $cell [string length $top_module/] end]
  if {[regexp {^(.*[^\]])((?:\[\d+\])*)\$_[A-Z0-9_]+_$} $name -> base indices]} {
    yosys rename $name "${base}_reg$indices"
  }
}
yosys cd

# reports
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
proc count_cells {pattern} {
  set listing [string trim [tee -q -s result.string select -list t:$pattern]]
  return [expr {$listing eq "" ? 0 : [llength [split $listing "\n"]]}]
}
set cells [count_cells *_ASAP7_75t_*]
set slvt [count_cells *_ASAP7_75t_SL]
set share [expr {double($slvt) / $cells}]
puts [format "SLVT share: %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
set handle [open $out/synth_vt.txt w]
puts $handle "cells $cells slvt $slvt share [format %.4f $share]"
close $handle

write_verilog -noexpr -noattr -nohex -nodec $out/$design.synth.v
