source flow/load.tcl

# hold at FF on the paths that the eco made, in a session with that corner
# alone as sign-off times it. untouched nets keep the release's extracted
# parasitics and the eco's nets are estimated from placement.
read_views
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
read_db $results/7_eco1_placed.odb
source flow/corners.tcl
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]

proc read_list {file} {
  set fd [open $file]
  set lines [split [string trim [read $fd]] "\n"]
  close $fd
  return $lines
}
set touched_names [read_list $results/7_eco1_nets.txt]
set added_names [read_list $results/7_eco1_cells.txt]

# the release's SPEF without the nets whose pins changed
set touched [dict create]
foreach name $touched_names {
  dict set touched [string map {\\ ""} $name] 1
}
set in [open $::env(RELEASE_RESULTS_DIR)/6_final.spef]
set out [open $results/7_eco1_hold_input.spef w]
set names [dict create]
set skipping 0
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set skipping [dict exists $touched $name]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $out $line
  }
  if {$skipping && $line eq "*END"} {
    set skipping 0
  }
}
close $in
close $out
puts "eco hold: $dropped of the eco's nets left out of the release's parasitics"

set_wire_parasitics
estimate_parasitics -placement
read_spef $results/7_eco1_hold_input.spef

# endpoints behind the new cells
# a register or macro input that a new cell reaches through logic, and the
# scan inputs that the chains now feed from a new flop
set new [dict create]
foreach name $added_names {
  dict set new $name 1
}
set endpoints [dict create]
set frontier {}
foreach name $added_names {
  lappend frontier [$block findInst $name]
}
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set endpoints [$load_inst getName]/[[$load getMTerm] getName] $load
        } else {
          lappend next $load_inst
        }
      }
    }
  }
  set frontier $next
}
foreach name $added_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    foreach pin {D SI} {
      dict set endpoints $name/$pin [$inst findITerm $pin]
    }
  }
}

proc pin_of {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "eco hold: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# the new paths to an endpoint
# every path into a new flop is new. into an old register, a new path starts
# at a new flop or passes an input pin of a new gate, except the pin that
# carries the old, setup-critical term (B of each OA21 and A of the OR2):
# that path only gained a gate. each new path is given with the pin where
# a delay would go, its own new pin or else the endpoint.
set new_pins {}
set new_flops {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    lappend new_flops $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name $name/[[$iterm getMTerm] getName]
    if {!([string match eco1_load_predicted_* $name] && [[$iterm getMTerm] getName] eq "B")
        && !($name eq "eco1_read_value_2" && [[$iterm getMTerm] getName] eq "A")} {
      lappend new_pins $pin_name
    }
  }
}

proc path_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc new_path_slack {iterm} {
  set endpoint [pin_of $iterm]
  if {[dict exists $::new [[$iterm getInst] getName]]} {
    return [list [path_slack [find_timing_paths -to $endpoint -path_delay min]] $endpoint]
  }
  set worst ""
  set target ""
  foreach name $::new_pins {
    set slack [path_slack [find_timing_paths -through [get_pins $name] -to $endpoint -path_delay min]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set target [get_pins $name]
    }
  }
  foreach name $::new_flops {
    set slack [path_slack [find_timing_paths -from [get_pins $name/CLK] -to $endpoint -path_delay min]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set target $endpoint
    }
  }
  if {$worst eq ""} {
    error "eco hold: no new path reaches [get_full_name $endpoint]"
  }
  return [list $worst $target]
}

set margin $::env(HOLD_MARGIN)
set buffer_cell $::env(ECO1_HOLD_BUFFER)
set report [open $reports/7_eco1_hold.txt w]
puts $report [format "%-64s %10s %10s" "endpoint" "all ps" "new ps"]
set inserted 0
set hold_buffers {}
for {set round 0} {$round < 8} {incr round} {
  set repaired 0
  dict for {name iterm} $endpoints {
    lassign [new_path_slack $iterm] slack target
    if {$round == 0} {
      puts $report [format "%-64s %10.1f %10.1f" $name [get_property [pin_of $iterm] slack_min] $slack]
    }
    if {$slack >= $margin} {
      continue
    }
    # a buffer before a new pin serves every new pin of its net, such as the
    # six OA21 inputs that the core copy drives
    set load_pins $target
    if {[get_full_name $target] in $new_pins} {
      set load_pins {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == input"] {
        if {[get_full_name $pin] in $new_pins} {
          lappend load_pins $pin
        }
      }
    }
    set buffer_name eco1_hold_$inserted
    puts "eco hold: $name at $slack ps, $buffer_cell before [llength $load_pins] pins from [get_full_name $target]"
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
      -buffer_name $buffer_name -net_name ${buffer_name}_net

    # insert_buffer adds a number to the name, so the buffer is found as
    # the new driver of the loads
    set load [lindex $load_pins 0]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match ${buffer_name}* [$buffer getName]]} {
      error "eco hold: the loads of $buffer_name are driven by [$buffer getName]"
    }
    $buffer setLocation {*}[[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    $buffer setPlacementStatus PLACED
    lappend hold_buffers $buffer
    dict set new [$buffer getName] 1
    lappend added_names [$buffer getName]
    incr inserted
    incr repaired
    estimate_parasitics -placement
    read_spef $results/7_eco1_hold_input.spef
  }
  if {$repaired == 0} {
    break
  }
}

# the buffers are legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the buffers keep out of the areas that eco/eco1.tcl wrote, as its cells do
set fd [open $results/7_eco1_keep_out.txt]
set keep_out [split [string trim [read $fd]] "\n"]
close $fd
foreach buffer $hold_buffers {
  set box [$buffer getBBox]
  foreach area $keep_out {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      error "eco hold: [$buffer getName] stands in the keep-out of the axi_clk_en path, the clk root or the AXI gate"
    }
  }
}
estimate_parasitics -placement
read_spef $results/7_eco1_hold_input.spef

puts $report ""
puts $report [format "%-64s %10s %10s" "endpoint after $inserted buffers" "all ps" "new ps"]
set worst ""
dict for {name iterm} $endpoints {
  set slack [lindex [new_path_slack $iterm] 0]
  puts $report [format "%-64s %10.1f %10.1f" $name [get_property [pin_of $iterm] slack_min] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $report
if {$worst < $margin} {
  error "eco hold: a new path keeps $worst ps of hold at FF, under $margin ps"
}

# the buffers' nets go to the router too
set fd [open $results/7_eco1_nets.txt a]
set fd_cells [open $results/7_eco1_cells.txt a]
foreach buffer $hold_buffers {
  puts $fd_cells [$buffer getName]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      puts $fd [[$iterm getNet] getName]
    }
  }
}
close $fd
close $fd_cells
puts "eco hold: $inserted buffers, worst new path $worst ps at FF"
write_checkpoint 7_eco1_hold
