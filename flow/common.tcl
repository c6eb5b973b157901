# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_64x64.lef]
set rc_tcl $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set tracks_tcl $platform/openRoad/make_tracks.tcl

# LIBERTY BY CORNER
# Each corner lists RVT, LVT and SLVT, as the netlist mixes all three. The SRAM macros
# have a typical view only, so every corner reads that one.
set corner_tags {slow SS fast FF typical TT}
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib]
foreach {corner tag} $corner_tags {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  set libs($corner) [concat $libs($corner) $macro_libs]
}

# CELLS
# Weak xp and x1p5 sizes crowd their pins. Flops without a scan twin and latches stay out,
# and scan flops and clock gates come only from the scan swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# FLOORPLAN AND GRID
set tap_distance 25
set pin_layers {horizontal M4 vertical M5}

# PLACEMENT
set min_routing_layer M2
set min_clock_layer M4

# CLOCK TREE
# M5 carries the trunks, since the platform's clock estimate is about 2.7 times its resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# ROUTING
set antenna_margin 30
