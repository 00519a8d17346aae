set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  check_stack
}

# the views must come from the reduced stack, which ends at M7.
proc check_stack {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in {V7 M8 V8 M9 V9 Pad}} {
      error "[$layer getName] is in the technology; read the reduced stack from build/kit"
    }
  }
}

proc read_timing_views {} {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
    read_liberty $lib
  }
}

# any warning while the SDC is read is an error, so that a constraint that
# matches nothing stops the flow instead of leaving paths unconstrained.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set problems [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {$problems > 0} {
    error "$problems warnings while reading $::env(SDC_FILE)"
  }
}

# inputs that may have no input delay: scan_in is budgeted only in scan_shift,
# and in func it reaches only scan inputs that scan_en = 0 deselects
set ::inputs_without_delay {scan_in*}

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set findings [string trim [utl::teeStringEnd]]
  set fd [open $report w]
  puts $fd $findings
  close $fd

  set kept {}
  set listing 0
  foreach line [split $findings "\n"] {
    if {[regexp {^Warning: There are [0-9]+ input ports missing set_input_delay\.$} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> port]} {
      set expected 0
      foreach pattern $::inputs_without_delay {
        if {[string match $pattern $port]} {
          set expected 1
        }
      }
      if {!$expected} {
        lappend kept "input without delay: $port"
      }
      continue
    }
    set listing 0
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  if {[llength $kept] > 0} {
    error "check_setup is not clean, see $report"
  }
}

proc set_wire_parasitics {} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc write_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
