set usage "usage: tclsh harness.tcl NETLIST TOP CHAIN_LIST OUTPUT"
if {[llength $argv] != 4} {
  puts "FAIL scan: $usage"
  exit 1
}
lassign $argv netlist top chain_list output

proc give_up {message} {
  puts "FAIL scan: $message"
  exit 1
}

# ports of the top module
if {[catch {open $netlist} fd]} {
  give_up "cannot read $netlist"
}
set text [read $fd]
close $fd
if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
  give_up "no module $top in $netlist"
}
set body [string range $text [lindex $found 0] end]
set body [string range $body 0 [string first endmodule $body]]
set declarations {}
set connections {}
set holds {}
set names {}
foreach line [split $body \n] {
  if {[regexp {^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend names $name
    lappend connections "    .$name ($name)"
    if {$direction eq "input"} {
      lappend declarations "  logic ${range}$name;"
      if {$name ni {clk rst_n axi_rst_n scan_en test_mode scan_in}} {
        lappend holds "    $name = '0;"
      }
    } else {
      lappend declarations "  wire ${range}$name;"
    }
  } elseif {[regexp {^\s*(input|output)\M} $line]} {
    give_up "unparsed port line in $netlist: [string trim $line]"
  }
}
foreach name {clk rst_n axi_rst_n scan_en test_mode scan_in scan_out} {
  if {$name ni $names} {
    give_up "no port $name in $netlist"
  }
}

# chains, from the list that the scan stage writes
if {[catch {open $chain_list} fd]} {
  give_up "cannot read $chain_list"
}
set inputs {}
set outputs {}
set lengths {}
set members {}
set chain -1
foreach line [split [read $fd] \n] {
  if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s*$} $line -> chain input_index output_index length]} {
    if {$chain != [llength $lengths]} {
      give_up "chain $chain out of order in $chain_list"
    }
    lappend inputs $input_index
    lappend outputs $output_index
    lappend lengths $length
    lappend members 0
  } elseif {[string trim $line] ne ""} {
    if {$chain < 0} {
      give_up "unparsed line in $chain_list: $line"
    }
    lset members $chain [expr {[lindex $members $chain] + 1}]
  }
}
close $fd
if {[llength $lengths] == 0 || $members ne $lengths} {
  give_up "$chain_list lists [join $members {, }] flops for chains of [join $lengths {, }]"
}

set fd [open $output w]
puts $fd [join $declarations \n]
puts $fd ""
puts $fd "  $top dut (\n[join $connections ",\n"]\n  );"
puts $fd ""
puts $fd "  localparam int CHAINS = [llength $lengths];"
puts $fd "  localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $fd "  int lengths \[CHAINS\] = '{[join $lengths {, }]};"
puts $fd "  int input_bit \[CHAINS\] = '{[join $inputs {, }]};"
puts $fd "  int output_bit \[CHAINS\] = '{[join $outputs {, }]};"
puts $fd ""
puts $fd "  task automatic hold_inputs;\n[join $holds \n]\n  endtask"
close $fd
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops in $chain_list"
