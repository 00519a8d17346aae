# clock wires
# the tree builder estimates a clock wire with one resistance and capacitance
# per micron for each direction. they are the layers' own, from the kit's
# table, weighted by the length of clock wire that each layer carried in
# release 1.0's routed block. with M5 alone, as before, the routed skew of
# clk at SS was 66 ps against 56 ps on the tree database, and two fifths of
# the routed clock wire lay on M2 and M3, whose resistance is 1.9 to 2.4
# times that of M5.
proc set_clock_wire_rc {} {
  set fd [open $::env(RC_TCL)]
  set table [read $fd]
  close $fd
  foreach direction {HORIZONTAL VERTICAL} {
    set length($direction) 0.0
    set resistance($direction) 0.0
    set capacitance($direction) 0.0
  }
  foreach {layer_name length_um} $::env(CLOCK_LAYER_LENGTHS) {
    if {![regexp -line "^set_layer_rc -layer $layer_name -resistance (\\S+) -capacitance (\\S+)\$" $table -> r c]} {
      error "no resistance and capacitance of $layer_name in $::env(RC_TCL)"
    }
    set direction [[[ord::get_db_tech] findLayer $layer_name] getDirection]
    set length($direction) [expr {$length($direction) + $length_um}]
    set resistance($direction) [expr {$resistance($direction) + $r * $length_um}]
    set capacitance($direction) [expr {$capacitance($direction) + $c * $length_um}]
  }
  foreach direction {HORIZONTAL VERTICAL} {
    if {$length($direction) == 0.0} {
      error "CLOCK_LAYER_LENGTHS has no $direction layer"
    }
    set resistance($direction) [expr {$resistance($direction) / $length($direction)}]
    set capacitance($direction) [expr {$capacitance($direction) / $length($direction)}]
  }
  set_wire_rc -clock -h_resistance $resistance(HORIZONTAL) -h_capacitance $capacitance(HORIZONTAL) \
    -v_resistance $resistance(VERTICAL) -v_capacitance $capacitance(VERTICAL)
  puts [format "clock wires: horizontal %.4f and %.4f, vertical %.4f and %.4f per um" \
    $resistance(HORIZONTAL) $capacitance(HORIZONTAL) $resistance(VERTICAL) $capacitance(VERTICAL)]
}
