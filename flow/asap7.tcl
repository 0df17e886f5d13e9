set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# outlines and partition places step by a multiple of the site and of the M5 pitch,
# so that the pins of a placed partition stay on the tracks of the level above
set column_grid 0.432

# threshold flavours and their cell name suffixes
set vt_suffix {RVT R LVT L SLVT SL}
set vt_list {RVT LVT SLVT}

proc cell_lefs {} {
  global lef_dir vt_list vt_suffix
  set files {}
  foreach vt $vt_list {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  return $files
}

proc corner_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# sram macros of the top
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

proc macro_lefs {} {
  global lef_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# the macros have typical views only
proc macro_libs {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# small cells crowd the pins, and these have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Clock gates stay in the fast flavour of the tree's buffers. A gate of another flavour scales otherwise
# from corner to corner, and a register behind it moved some 36 ps against ungated ones between SS and
# FF, which took the port paths' hold and setup windows apart (run R7, confirm port).
set clock_gate_flavour SL
set clock_gate_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}

set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# clock tree cells, in the fast flavour, which shortens insertion by about a seventh for some 1,500 cells
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# scan clock distribution: root, branch and repeater buffers, a repeater every span (um) of the way
# to a far load, and the stage that delays an early branch in shift mode
set scan_clock_root BUFx16f_ASAP7_75t_SL
set scan_clock_branch BUFx12f_ASAP7_75t_SL
set scan_clock_span 120
set scan_clock_delay BUFx2_ASAP7_75t_R
# delay stage on a path between clock domains that misses hold in shift mode, and its delay at FF
# as a first guess (ps); later rounds measure
set crossing_delay_cell BUFx2_ASAP7_75t_R
set crossing_stage_delay 10.0

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19, so estimates
# take the layer's own values.
set clock_wire_layer M5

# Fillers and decaps of every flavour, widest first. A gap beside an LVT or SLVT cell takes a filler of
# that flavour, whose implant layer continues the cell's.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

set rcx_rules $platform_dir/rcx_patterns.rules
