source flow/load.tcl

# slew drivers that the flavour swap could not serve
# flow/eco.tcl swaps the driver of every pin over the margin to SLVT, which
# moves no cell. where the driver is an SLVT buffer already and a pin of its
# net stays over the margin, the buffer is sized up here and legalized with
# every other cell held, as the hold buffers are, and its nets are routed with
# theirs. in the first full run of release 1.3, place9852 (BUFx3 SLVT) drove
# ten loads, two of them buffers of x3 and x5, at 340.6 ps at SS against 320.
read_views
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $results/5_3_eco_hold.odb
source flow/corners.tcl

# extracted wires before the constraints, as in flow/eco_hold.tcl
read_spef $results/5_3_eco_input.spef
read_built_constraints
set_dont_use $::env(SYNTH_DONT_USE)
set_wire_parasitics
estimate_parasitics -placement
read_spef $results/5_3_eco_input.spef
set block [ord::get_db_block]

set slew_limit [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
set_max_transition $slew_limit [current_design]
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    # the property is in the user's time unit, ps
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# drivers of the pins over the margin
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] $inst
  }
}

# each SLVT buffer among them takes the smallest larger size that brings its
# net under the margin, or the largest size tried
set sized {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
foreach name [dict keys $drivers] {
  set inst [dict get $drivers $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master -> size]} {
    puts "eco slew: $name ($master) left to the flavour swap"
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set slew_before [net_worst_slew $net]
  set index [lsearch -exact $sizes $size]
  foreach larger [lrange $sizes [expr {$index + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_SL]
    if {[net_worst_slew $net] <= $slew_limit} {
      break
    }
  }
  puts [format "eco slew: %s %s to %s, worst load slew %.1f to %.1f ps" $name $master \
    [[$inst getMaster] getName] $slew_before [net_worst_slew $net]]
  lappend sized $inst
}

# legalize the sized buffers with every other cell held
set touched [dict create]
if {[llength $sized] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco slew: the legalization added $name"
    }
    lassign [dict get $before $name] master location
    if {[lsearch -exact $sized $inst] < 0 && ([$inst getMaster] ne $master || [$inst getLocation] ne $location)} {
      error "eco slew: the legalization moved or changed $name"
    }
  }
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# the nets join those of the hold buffers for flow/eco_route.tcl
set fd [open $results/5_3_eco_hold_nets.txt a]
foreach name [dict keys $touched] {
  puts $fd $name
}
close $fd

utl::teeFileBegin $reports/5_3_eco_slew.txt
puts [format "%-24s %10.1f" "slew limit" $slew_limit]
puts [format "%-24s %10d" "buffers sized" [llength $sized]]
puts [format "%-24s %10d" "nets of the buffers" [dict size $touched]]
report_check_types -max_slew -violators
utl::teeFileEnd

write_checkpoint 5_3_eco_hold
