# ==============================================================================
#  check_session.tcl  layout, corner and mode for the project checks
# ==============================================================================

# The caller sets CHECK_LAYOUT (DEF, or a database that the engine reads),
# CHECK_SPEF, CHECK_SDC, CHECK_CORNER, CHECK_MODE and CHECK_LIBERTY_DIR. Any of them missing or
# unreadable stops the check with a failure.

source [file dirname [info script]]/../flow/kit.tcl

proc check_fail {name message} {
  puts "$name: FAIL $message"
  exit 1
}

proc check_setting {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail $name "$variable is not set"
  }
  return $::env($variable)
}

proc check_file {name variable} {
  set path [check_setting $name $variable]
  if {![file readable $path] || [file size $path] == 0} {
    check_fail $name "$variable $path is missing or empty"
  }
  return $path
}

proc check_open_session {name} {
  set layout [check_file $name CHECK_LAYOUT]
  set spef   [check_file $name CHECK_SPEF]
  set sdc    [check_setting $name CHECK_SDC]
  foreach file $sdc {
    if {![file readable $file] || [file size $file] == 0} {
      check_fail $name "CHECK_SDC $file is missing or empty"
    }
  }
  set ::check_corner [check_setting $name CHECK_CORNER]
  set ::check_mode   [check_setting $name CHECK_MODE]
  if {$::check_corner ni {SS TT FF}} {
    check_fail $name "corner $::check_corner is not SS, TT or FF"
  }

  # ----------------------------------------------------------------------------
  #  Libraries and layout
  # ----------------------------------------------------------------------------

  # The sequential libraries come from run-time copies in CHECK_LIBERTY_DIR
  # whose clock gates pass every clock edge (scripts/liberty_gates.py), as in
  # sign-off. With the kit's own files, scan shift (scan_en at 1) clocks no
  # register behind a clock gate.
  set ::corner $::check_corner
  set gate_dir [check_setting $name CHECK_LIBERTY_DIR]
  foreach lib [corner_libraries $::check_corner] {
    if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
      set lib [file join $gate_dir [file tail $lib]]
      if {![file readable $lib] || [file size $lib] == 0} {
        check_fail $name "CHECK_LIBERTY_DIR holds no copy $lib"
      }
    }
    if {[catch {read_liberty $lib} message]} {
      check_fail $name "libraries of $::check_corner: $lib: $message"
    }
  }
  if {[file extension $layout] eq ".odb"} {
    set status [catch {read_db $layout} message]
  } else {
    set status [catch {read_physical; read_def $layout} message]
  }
  if {$status || [ord::get_db_block] eq "NULL"} {
    check_fail $name "layout $layout: $message"
  }

  # ----------------------------------------------------------------------------
  #  Constraints and parasitics
  # ----------------------------------------------------------------------------

  set ::clock_tree_built 1
  foreach file $sdc {
    if {[catch {read_sdc $file} message]} {
      check_fail $name "constraints $file: $message"
    }
  }
  if {[llength [all_clocks]] == 0} {
    check_fail $name "constraints $sdc create no clock"
  }
  set_propagated_clock [all_clocks]
  if {[catch {read_spef $spef} message]} {
    check_fail $name "parasitics $spef: $message"
  }

  # A driver without loads, such as a dummy clock load or an unused macro
  # output, carries no parasitics; any other unannotated driver fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
      lappend missing $pin_name
    }
  }
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    check_fail $name "parasitics $spef leave $partial drivers partly unannotated"
  }
  if {[llength $missing] > 0} {
    check_fail $name "parasitics $spef leave [llength $missing] loaded drivers unannotated, among them [lrange $missing 0 4]"
  }
  puts "$name: $::check_mode $::check_corner, [file tail $layout], [file tail $spef], [file tail $sdc]"
}

# Cell area from the master's outline, in square microns
proc check_master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Standard cells are every core cell but taps, fill and decap (CORE WELLTAP
# and CORE SPACER in the kit's LEF); macros are counted apart.
proc check_is_standard_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}
