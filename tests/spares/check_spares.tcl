set options [dict create -db "" -chains "" -cells "" -tie_low "" -tie_high "" -keep_out 5 -clusters 1 -spacing {0 1e9}]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL spares: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
foreach name {-db -chains -cells -tie_low -tie_high} {
  if {[dict get $options $name] eq ""} {
    puts "FAIL spares: no $name given"
    exit 1
  }
}
foreach file [list [dict get $options -db] [dict get $options -chains]] {
  if {![file readable $file]} {
    puts "FAIL spares: cannot read $file"
    exit 1
  }
}
lassign [dict get $options -spacing] spacing_min spacing_max
set tie_low [dict get $options -tie_low]
set tie_high [dict get $options -tie_high]

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "spares: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc give_up {message} {
  puts "FAIL spares: $message"
  exit 1
}

if {[catch {read_db [dict get $options -db]} message]} {
  give_up "cannot read [dict get $options -db]: $message"
}
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
proc microns {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spares by cluster
set clusters [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} $name -> cluster]} {
    lappend misnamed $name
    continue
  }
  dict lappend clusters $cluster $inst
}
set spares [tcl::mathop::+ 0 {*}[lmap members [dict values $clusters] {llength $members}]]
puts "FIGURE spare_cells $spares"
puts "FIGURE spare_clusters [dict size $clusters]"
if {$spares == 0} {
  result spares.clusters 0 "no instance named spare_<cluster>_<cell>_<index>"
  finish
}

# cells of each cluster
set expected [lsort [concat [dict get $options -cells] [list $tie_low $tie_high]]]
set wrong {}
dict for {cluster members} $clusters {
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne $expected} {
    lappend wrong "cluster $cluster holds [join $masters {, }]"
  }
}
result spares.clusters [expr {[dict size $clusters] >= [dict get $options -clusters]}] \
  "[dict size $clusters] clusters, at least [dict get $options -clusters] wanted"
result spares.cells [expr {[llength $wrong] == 0 && [llength $misnamed] == 0}] \
  [expr {[llength $wrong] + [llength $misnamed] == 0 ? "every cluster holds [llength $expected] cells, as listed" :
    [join [concat [lrange $wrong 0 2] [lrange $misnamed 0 2]] "; "]}]

# spacing between cluster centres
set centres [dict create]
set spread 0.0
dict for {cluster members} $clusters {
  set points [lmap inst $members {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $cluster [list $x $y]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
}
set nearest {}
dict for {cluster point} $centres {
  set best ""
  dict for {other other_point} $centres {
    if {$other ne $cluster} {
      set distance [expr {hypot([lindex $point 0] - [lindex $other_point 0], [lindex $point 1] - [lindex $other_point 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  if {$best ne ""} {
    lappend nearest [microns $best]
  }
}
if {[llength $nearest] == 0} {
  result spares.spacing 0 "a single cluster has no neighbour"
} else {
  set closest [tcl::mathfunc::min {*}$nearest]
  set farthest [tcl::mathfunc::max {*}$nearest]
  puts [format "FIGURE spare_spacing_min_um %.2f" $closest]
  puts [format "FIGURE spare_spacing_max_um %.2f" $farthest]
  result spares.spacing [expr {$closest >= $spacing_min && $farthest <= $spacing_max}] \
    [format "nearest cluster %.2f to %.2f um, wanted %s to %s um" $closest $farthest $spacing_min $spacing_max]
}
result spares.compact [expr {[microns $spread] <= $spacing_min / 4.0}] \
  [format "cells at most %.2f um from their cluster's centre, limit %.2f um" [microns $spread] [expr {$spacing_min / 4.0}]]

# ties and open outputs
set open_problems {}
set tie_problems {}
dict for {cluster members} $clusters {
  set ties [dict create]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master in [list $tie_low $tie_high]} {
      dict set ties $master $inst
    }
  }
  foreach inst $members {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$master in [list $tie_low $tie_high]} {
          if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            lappend tie_problems "$pin drives [expr {$net eq "NULL" ? "nothing" : "a port"}]"
            continue
          }
          foreach load [$net getITerms] {
            if {$load ne $iterm && ([$load getInst] ni $members || [[$load getInst] getMaster] in [list $tie_low $tie_high])} {
              lappend tie_problems "$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
        } elseif {$net ne "NULL"} {
          lappend open_problems "$pin is on net [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      set source [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {$driver eq "NULL" || ![dict exists $ties $source] || [$driver getInst] ne [dict get $ties $source]} {
        lappend tie_problems "$pin is not tied to its cluster's tie cells"
      } elseif {[[$iterm getMTerm] getName] eq "SE" && $source ne $tie_low} {
        lappend tie_problems "$pin is tied high"
      }
    }
  }
}
result spares.outputs [expr {[llength $open_problems] == 0}] \
  [expr {[llength $open_problems] ? [join [lrange $open_problems 0 3] "; "] : "no spare output is connected"}]
result spares.ties [expr {[llength $tie_problems] == 0}] \
  [expr {[llength $tie_problems] ? [join [lrange $tie_problems 0 3] "; "] : \
    "every input on its own cluster's tie cells, every SE low, no tie cell drives another cell"}]

# fixed and kept out of repairs
set loose {}
set touchable {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
}
result spares.fixed [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] spares not FIRM or LOCKED: [join [lrange $loose 0 3] {, }]" : "every spare FIRM or LOCKED"}]
result spares.dont_touch [expr {[llength $touchable] == 0}] \
  [expr {[llength $touchable] ? "[llength $touchable] spares without do-not-touch: [join [lrange $touchable 0 3] {, }]" : \
    "every spare marked do-not-touch"}]

# keep-out
# the axi_clk_en path from its port to u_clock_reset.axi_phase_q, the clk
# port and the tree buffers on its net, and the axi clock gate
set sensitive {}
foreach port {axi_clk_en clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no connected port $port"
  }
  lappend sensitive [list "port $port" [[lindex [$bterm getBPins] 0] getBBox]]
}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    lappend sensitive [list [[$iterm getInst] getName] [[$iterm getInst] getBBox]]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  give_up "[llength $gates] clock gates in u_clock_reset, expected the axi gate alone"
}
lappend sensitive [list [[lindex $gates 0] getName] [[lindex $gates 0] getBBox]]
set phase [$block findInst {u_clock_reset.axi_phase_q$_DFF_P_}]
if {$phase eq "NULL"} {
  give_up "no u_clock_reset.axi_phase_q"
}
lappend sensitive [list [$phase getName] [$phase getBBox]]
set net [[$phase findITerm D] getNet]
while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [llength $sensitive] > 64} {
    give_up "the axi_clk_en path from [$phase getName] does not reach its port"
  }
  lappend sensitive [list [[$driver getInst] getName] [[$driver getInst] getBBox]]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "axi_clk_en"} {
  give_up "the axi_clk_en path from [$phase getName] does not reach its port"
}
set margin [expr {round([dict get $options -keep_out] * $dbu_per_micron)}]
set intruders {}
dict for {cluster members} $clusters {
  foreach inst $members {
    set box [$inst getBBox]
    foreach entry $sensitive {
      lassign $entry what area
      if {[$box xMax] > [$area xMin] - $margin && [$box xMin] < [$area xMax] + $margin &&
          [$box yMax] > [$area yMin] - $margin && [$box yMin] < [$area yMax] + $margin} {
        lappend intruders "[$inst getName] within [dict get $options -keep_out] um of $what"
      }
    }
  }
}
result spares.keep_out [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? [join [lrange $intruders 0 3] "; "] : \
    "no spare within [dict get $options -keep_out] um of the [llength $sensitive] cells and ports of the axi_clk_en path, the clk root and the axi gate"}]

# scan chains
if {[catch {open [dict get $options -chains]} fd]} {
  give_up "cannot read [dict get $options -chains]"
}
set chained {}
set chain_flops 0
foreach line [split [read $fd] \n] {
  if {[regexp {^chain\s+\d+\s+\S+\s+\S+\s+\d+$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\S+$} $line]} {
    close $fd
    give_up "unparsed line in [dict get $options -chains]: $line"
  }
  incr chain_flops
  if {[string match spare_* $line]} {
    lappend chained $line
  }
}
close $fd
if {$chain_flops == 0} {
  give_up "no flop in [dict get $options -chains]"
}
result spares.scan [expr {[llength $chained] == 0}] \
  [expr {[llength $chained] ? "[llength $chained] spares in the chains: [join [lrange $chained 0 3] {, }]" : \
    "no spare among the $chain_flops flops of the chains"}]

# clock of each spare flop
# from the clock pin up to port clk, through buffers only. once a tree is
# built, a flop on the port's own net is off the tree.
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
set clock_problems {}
set flops 0
dict for {cluster members} $clusters {
  foreach inst $members {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    incr flops
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
      lappend clock_problems "[$inst getName] has no clock"
      puts "clock: [$inst getName] unconnected"
      continue
    }
    set net $leaf
    set above {}
    set problem ""
    while {[llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set problem "net [$net getName] has no driver"
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      lappend above "[$driver_inst getName] ($master)"
      if {[string match ICG* $master]} {
        set problem "behind the clock gate [$driver_inst getName]"
        break
      }
      if {![string match BUF* $master] || [$driver_inst findITerm A] eq "NULL" || [llength $above] > 32} {
        set problem "through $master [$driver_inst getName]"
        break
      }
      set net [[$driver_inst findITerm A] getNet]
      if {$net eq "NULL"} {
        set problem "[$driver_inst getName] has no input"
        break
      }
    }
    if {$problem eq ""} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {$port ne "clk"} {
        set problem "clocked from port $port"
      } elseif {$tree_built && [llength $above] == 0} {
        set problem "on the net of port clk, off the tree"
      }
      lappend above "port $port"
    }
    puts "clock: [$inst getName] leaf [$leaf getName], [llength $above] above: [join $above {, }]"
    if {$problem ne ""} {
      lappend clock_problems "[$inst getName] $problem"
    }
  }
}
result spares.clock [expr {[llength $clock_problems] == 0 && $flops > 0}] \
  [expr {[llength $clock_problems] ? [join [lrange $clock_problems 0 3] "; "] : \
    "$flops spare flops clocked from port clk through buffers alone"}]

finish
