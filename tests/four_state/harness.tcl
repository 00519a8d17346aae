set usage "usage: tclsh harness.tcl VERILOG TOP OUTPUT"
if {[llength $argv] != 3} {
  puts "FAIL four_state: $usage"
  exit 1
}
lassign $argv source top output

# ports of the top module, from the RTL header or from a netlist body
set fd [open $source]
set text [read $fd]
close $fd
if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
  puts "FAIL four_state: no module $top in $source"
  exit 1
}
set body [string range $text [lindex $found 0] end]
set body [string range $body 0 [string first endmodule $body]]
set ports {}
foreach line [split $body \n] {
  if {[regexp {^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*[,;]?\s*(//.*)?$} \
      $line -> direction msb lsb name]} {
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    lappend ports [list $name $direction $width]
  } elseif {[regexp {^\s*(input|output)\M} $line]} {
    puts "FAIL four_state: unparsed port line in $source: [string trim $line]"
    exit 1
  }
}

# the testbench drives these itself
set driven {clk rst_n axi_rst_n axi_clk_en scan_en test_mode scan_in}

# control outputs, found by name, with the class that sets their first checked edge
set control_patterns {
  rn_ready core_ready
  ls_vd_ready core_ready
  axi_awready axi_ready
  axi_wready axi_ready
  axi_arready axi_ready
  axi_bvalid axi_ready
  axi_rvalid axi_ready
  axi_*resp axi
  *_valid core
  *_sync core
  *_paired core
  *_cand core
  scan_out core
}
set required {rn_ready ls_vd_ready ov_valid ov_sync ov_paired ls_rp_valid axi_awready axi_wready
  axi_arready axi_bvalid axi_bresp axi_rvalid axi_rresp scan_out}

set declarations {}
set connections {}
set drives {}
set checks {}
set controls {}
foreach port $ports {
  lassign $port name direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    lappend declarations "  logic ${range}$name;"
    if {$name ni $driven} {
      set words [lrepeat [expr {($width + 31) / 32}] {$urandom}]
      lappend drives "    $name = [expr {[llength $words] > 1 ? "\{[join $words ", "]\}" : "\$urandom"}];"
    }
  } else {
    lappend declarations "  wire ${range}$name;"
    foreach {pattern class} $control_patterns {
      if {[string match $pattern $name]} {
        lappend checks "    sample([llength $controls], \"$name\", ^$name === 1'bx, |$name === 1'b1, [string toupper $class]);"
        lappend controls $name
        break
      }
    }
  }
  lappend connections "    .$name ($name)"
}

set missing {}
foreach name [concat $required $driven] {
  if {[lsearch -exact -index 0 $ports $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "FAIL four_state: ports not found in $source: [join $missing]"
  exit 1
}

set fd [open $output w]
puts $fd [join $declarations \n]
puts $fd ""
puts $fd "  $top dut (\n[join $connections ",\n"]\n  );"
puts $fd ""
puts $fd "  task automatic drive_inputs;\n[join $drives \n]\n  endtask"
puts $fd ""
puts $fd "  localparam int CONTROLS = [llength $controls];"
puts $fd "  task automatic sample_outputs;\n[join $checks \n]\n  endtask"
close $fd
puts "four_state: [llength $ports] ports, control outputs [join $controls]"
