# balance of clk by flavour swaps of its tree cells
# shared by the tree stage, on estimated wires, and the eco stage's trim, on
# extracted ones. a swap keeps the cell's footprint and shapes, so no cell
# moves and no wire changes.

# sinks of clk, the pins behind the axi gate aside
proc clock_balance_sinks {} {
  set generated {}
  foreach pin [all_registers -clock clk_axi -clock_pins] {
    dict set generated [get_full_name $pin] 1
  }
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![dict exists $generated [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    error "clock balance: no sinks of clk"
  }
  return $sinks
}

proc clock_arrivals {sinks} {
  set result {}
  foreach pin $sinks {
    lappend result [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $result]
}

# earliest and latest arrival and their pins
proc clock_spread {sinks} {
  set sorted [clock_arrivals $sinks]
  return [list [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# tree cells from a sink up to the root, leaf first
proc clock_tree_path {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# the same cell in another flavour, from the first flavour only
proc clock_flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$vt" other]} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

# a tree cell on the path of the latest sink is swapped to the faster
# flavour, or one on the path of the earliest sink to the slower flavour, where
# that narrows the spread by half a ps or more, from the root down, until the
# spread is within the target. the late branch is tried first, so that the
# balance shortens the insertion delay where it can rather than lengthen it:
# tried the other way on the spare-stage database, the first swap slowed the
# gated half of clk, and clk_axi with it, by about 30 ps (clk_axi at SS 462.0 ps
# against the plan's 450), while late-first gave 442.5 ps and a spread of
# 39.8 ps. returns the swaps as {instance master} pairs.
# update is run after each swap: with estimated wires the swap leaves the
# parasitics of the cell's nets to be estimated again.
proc balance_clock {sinks target label {update {}}} {
  set swaps {}
  set tried {}
  for {set round 0} {$round < 60} {incr round} {
    lassign [clock_spread $sinks] earliest latest early_pin late_pin
    set skew [expr {$latest - $earliest}]
    if {$skew <= $target} {
      break
    }
    set accepted 0
    foreach {pin vt} [list $late_pin SL $early_pin R] {
      foreach inst [lreverse [clock_tree_path $pin]] {
        set master [clock_flavour $inst $vt]
        if {$master eq "NULL" || [dict exists $tried [$inst getName]]} {
          continue
        }
        set original [$inst getMaster]
        $inst swapMaster $master
        uplevel #0 $update
        lassign [clock_spread $sinks] new_earliest new_latest
        if {$new_latest - $new_earliest < $skew - 0.5} {
          dict set tried [$inst getName] 1
          lappend swaps [list [$inst getName] [$master getName]]
          puts [format "%s: %s to %s, skew %.1f to %.1f ps" $label [$inst getName] [$master getName] \
            $skew [expr {$new_latest - $new_earliest}]]
          set accepted 1
          break
        }
        $inst swapMaster $original
        uplevel #0 $update
      }
      if {$accepted} {
        break
      }
    }
    if {!$accepted} {
      break
    }
  }
  return $swaps
}
