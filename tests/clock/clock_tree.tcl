source flow/load.tcl

set options [dict create -db "" -corner SS -spef "" -skew 60 -insertion 400]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL clock: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set corner [dict get $options -corner]
set skew_limit [dict get $options -skew]
set insertion_limit [dict get $options -insertion]
foreach file [list [dict get $options -db] [dict get $options -spef]] {
  if {$file ne "" && ![file exists $file]} {
    puts "FAIL clock: cannot read $file"
    exit 1
  }
}
if {![info exists ::env(LIBS_$corner)] || [dict get $options -db] eq ""} {
  puts "FAIL clock: no database or no views for corner $corner"
  exit 1
}

# one corner a session, with propagated clocks and without the derates of
# the constraints, so that the figures are the tree's own
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_db [dict get $options -db]
read_constraints
set_propagated_clock [all_clocks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
if {[dict get $options -spef] ne ""} {
  read_spef [dict get $options -spef]
} else {
  source flow/clock_wires.tcl
  set_wire_parasitics
  set_clock_wire_rc
  estimate_parasitics -placement
}

# arrival of the rising clock edge at every register and macro clock pin
# clk also reaches the pins of clk_axi through the gate, so those pins are
# counted for clk_axi alone.
set failed 0
set clocks 0
set generated {}
foreach clock {clk_axi clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "FAIL clock.$clock: no such clock"
    incr failed
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock eq "clk_axi"} {
      dict set generated [get_full_name $pin] 1
    } elseif {[dict exists $generated [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL clock.$clock: no arrival at [get_full_name $pin]"
      exit 1
    }
    set macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_NAMES)}]
    lappend arrivals [list $arrival [get_full_name $pin] $macro]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock.$clock: no register clock pins"
    incr failed
    continue
  }
  incr clocks
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  set name "clock_[string tolower $clock]_[string tolower $corner]"
  puts [format "FIGURE %s_sinks %d" $name [llength $arrivals]]
  puts [format "FIGURE %s_skew_ps %.1f" $name $skew]
  puts [format "FIGURE %s_insertion_min_ps %.1f" $name $earliest]
  puts [format "FIGURE %s_insertion_mean_ps %.1f" $name $mean]
  puts [format "FIGURE %s_insertion_max_ps %.1f" $name $latest]
  puts "clock: $clock earliest at $earliest_pin, latest at $latest_pin"
  set flops {}
  foreach entry $arrivals {
    if {![lindex $entry 2]} {
      lappend flops [lindex $entry 0]
    }
  }
  if {[llength $flops] > 0 && [llength $flops] < [llength $arrivals]} {
    puts [format "clock: %s flops alone from %.1f to %.1f ps" $clock [lindex $flops 0] [lindex $flops end]]
  }
  foreach {check value limit} [list skew $skew $skew_limit insertion $latest $insertion_limit] {
    if {$value <= $limit} {
      puts [format "PASS clock.%s.%s.%s: %.1f ps, limit %s ps" $clock $corner $check $value $limit]
    } else {
      puts [format "FAIL clock.%s.%s.%s: %.1f ps, limit %s ps" $clock $corner $check $value $limit]
      incr failed
    }
  }
}
exit [expr {$failed > 0 || $clocks == 0}]
