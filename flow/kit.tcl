# ==============================================================================
#  kit.tcl  ASAP7 libraries and stage loading
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set top_name     norwood_pme

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names  {fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeram7_64x256}

# ------------------------------------------------------------------------------
#  Liberty by corner
# ------------------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_libraries {} {
  foreach lib [corner_libraries $::corner] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_names {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# ------------------------------------------------------------------------------
#  Stage databases
# ------------------------------------------------------------------------------

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db  $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
