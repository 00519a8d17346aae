set options [dict create -db "" -limit ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL hold: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set limit [dict get $options -limit]
if {![string is integer -strict $limit]} {
  puts "FAIL hold: no limit given"
  exit 1
}
set database [dict get $options -db]
if {$database eq "" || ![file exists $database]} {
  puts "FAIL hold: cannot read database '$database'"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL hold: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL hold: no block in $database"
  exit 1
}

# hold cells
# repair_timing -hold names its buffers hold1, hold2 and so on at every stage
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB[1-4])x} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc output_net {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set failed 0
set hold_cells {}
set masters {}
set buffers 0
set delay_cells 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  lappend hold_cells $inst
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} $master]} {
    incr buffers
  } elseif {[regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} $master]} {
    incr delay_cells
  } else {
    puts "FAIL hold.master: [$inst getName] is $master, neither a BUFx2 nor an HB1xp67 to HB4xp67 delay cell"
    incr failed
  }
  if {[$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL" || [output_net $inst] eq "NULL"} {
    puts "FAIL hold.class: [$inst getName] ($master) has A or Y open, so it cannot be classed"
    incr failed
  }
}

# registers of clk_axi
# the tree below the axi gate runs through buffers and further clock gates.
# a clock pin reached that way belongs to clk_axi.
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  puts "FAIL hold.clk_axi: [llength $gates] clock gates in u_clock_reset, expected the axi gate alone"
  exit 1
}
set axi_gate [lindex $gates 0]
set axi_registers {}
set nets [list [[$axi_gate findITerm GCLK] getNet]]
set visited {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach load [loads_of $net] {
    lassign $load kind iterm
    if {$kind ne "inst"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[is_buffer $inst]} {
      lappend nets [output_net $inst]
    } elseif {$pin eq "CLK" && [[$inst getMaster] isSequential]} {
      dict set axi_registers [$inst getName] 1
    }
  }
}
if {[dict size $axi_registers] == 0} {
  puts "FAIL hold.clk_axi: no registers behind [$axi_gate getName]"
  exit 1
}

# classes
# a scan link feeds scan inputs alone, through further hold cells where they
# are chained. a port input traces back through hold cells and buffers to an
# input port. the scan class is taken first, so a cell behind scan_in that
# feeds one SI pin counts as a scan link.
proc scan_link {inst} {
  global scan_links
  set name [$inst getName]
  if {[dict exists $scan_links $name]} {
    return [dict get $scan_links $name]
  }
  dict set scan_links $name 0
  set loads [loads_of [output_net $inst]]
  set result [expr {[llength $loads] > 0}]
  foreach load $loads {
    lassign $load kind iterm
    if {$kind ne "inst"} {
      set result 0
      break
    }
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [[$next getMaster] isSequential]} {
      continue
    }
    if {[is_hold $next] && [scan_link $next]} {
      continue
    }
    set result 0
    break
  }
  dict set scan_links $name $result
  return $result
}

proc port_input {inst} {
  set visited {}
  while {![dict exists $visited [$inst getName]]} {
    dict set visited [$inst getName] 1
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    lassign [driver_of [$input getNet]] kind driver
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "inst"} {
      return 0
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![is_buffer $inst]} {
      return 0
    }
  }
  return 0
}

# a cell feeds a clk_axi register when one of the register's data pins lies
# in its fan-out cone, which ends at registers, clock gates and macros
proc feeds_axi {inst} {
  global axi_registers
  set cells [list $inst]
  set visited {}
  while {[llength $cells] > 0} {
    set cells [lassign $cells cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [loads_of [$iterm getNet]] {
        lassign $load kind pin
        if {$kind ne "inst"} {
          continue
        }
        set next [$pin getInst]
        set name [$next getName]
        if {[dict exists $axi_registers $name]} {
          return 1
        }
        set master [$next getMaster]
        if {[dict exists $visited $name] || [$master isSequential] || [$master isBlock]
            || [string match ICG* [$master getName]]} {
          continue
        }
        dict set visited $name 1
        lappend cells $next
      }
    }
  }
  return 0
}

set scan_links {}
set counts [dict create scan_link 0 port_input 0 functional 0 clk_axi 0]
set scan_and_port 0
foreach inst $hold_cells {
  if {[$inst findITerm A] eq "NULL" || [output_net $inst] eq "NULL"} {
    continue
  }
  set scan [scan_link $inst]
  set port [port_input $inst]
  if {$scan && $port} {
    incr scan_and_port
  }
  if {$scan} {
    dict incr counts scan_link
  } elseif {$port} {
    dict incr counts port_input
  } else {
    dict incr counts functional
  }
  if {[feeds_axi $inst]} {
    dict incr counts clk_axi
  }
}

# figures
set total [llength $hold_cells]
puts [format "FIGURE hold_cells %d" $total]
foreach class {scan_link port_input functional clk_axi} {
  puts [format "FIGURE hold_cells_%s %d" $class [dict get $counts $class]]
}
puts [format "FIGURE hold_cells_bufx2 %d" $buffers]
puts [format "FIGURE hold_cells_delay %d" $delay_cells]
foreach master [lsort [dict keys $masters]] {
  puts [format "FIGURE hold_cells_master_%s %d" $master [dict get $masters $master]]
}
puts [format "FIGURE clk_axi_registers %d" [dict size $axi_registers]]
puts "hold: $scan_and_port scan links also start at an input port"

if {$total <= $limit} {
  puts "PASS hold.count: $total hold cells, limit $limit"
} else {
  puts "FAIL hold.count: $total hold cells, limit $limit"
  incr failed
}
exit [expr {$failed > 0}]
