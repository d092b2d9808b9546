# ASAP7 views as installed, shared by the Yosys and OpenROAD scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Flops and tie cells come from LVT, logic from all three
set vt_flavors {LVT RVT SLVT}
set flop_vt LVT

proc stdcell_libs {corner {flavors {LVT RVT SLVT}}} {
  set files {}
  foreach vt $flavors {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set stdcell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# SRAM macros have a typical view only
set sram_masters {fakeram7_64x256 fakeram_256x64}
proc sram_lib {name} { return $::lib_dir/$name.lib }
proc sram_lef {name} { return $::platform_dir/lef/$name.lef }

# Cells kept out of mapping and repair. Besides the kit's weak and fractional
# drives, every flop without a scan twin is barred, so that each flop can be
# swapped for an SDFH or SDFL after the floorplan.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
}

# scan twin of each allowed flop
set scan_twin {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set port_driver BUFx4_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
