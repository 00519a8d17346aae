# pins whose wire meets them farther than CONTACT_LIMIT dbu from their
# preferred access point, counted by cell and pin. the wire's points are
# decoded from each net; a point inside the pin's box is a contact. run from
# the project's root:
#   CONTACT_DB=build/shrimp_mrn/5_2_route.odb CONTACT_LIMIT=150 \
#     make openroad SCRIPT=runs/scripts/pin_contacts.tcl NUM_THREADS=1
source flow/load.tcl
read_views
read_db $::env(CONTACT_DB)
set block [ord::get_db_block]
set limit $::env(CONTACT_LIMIT)

# the decoder's last opcode
set end_decode 12
set checked 0
set far 0
set far_nets [dict create]
set by_pin [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while {[$decoder next] != $end_decode} {
    set point [$decoder getPoint]
    if {[llength $point] >= 2} {
      lappend points [lrange $point 0 1]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set access [$iterm getPrefAccessPoints]
    if {[[$inst getMaster] isBlock] || [llength $access] == 0} {
      continue
    }
    set box [$iterm getBBox]
    set contacts {}
    foreach point $points {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend contacts $point
      }
    }
    if {[llength $contacts] == 0} {
      continue
    }
    incr checked

    # the access point in the die, by the cell's orientation
    lassign [[lindex $access 0] getPoint] ax ay
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] ix iy
    switch [$inst getOrient] {
      R0 { set px [expr {$ix + $ax}]; set py [expr {$iy + $ay}] }
      MX { set px [expr {$ix + $ax}]; set py [expr {$iy + $height - $ay}] }
      MY { set px [expr {$ix + $width - $ax}]; set py [expr {$iy + $ay}] }
      R180 { set px [expr {$ix + $width - $ax}]; set py [expr {$iy + $height - $ay}] }
      default { error "[$inst getName] has orientation [$inst getOrient]" }
    }
    set nearest ""
    foreach point $contacts {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $limit} {
      incr far
      dict set far_nets [$net getName] 1
      dict incr by_pin [$master getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "pin contacts: $checked pins met by their wire, $far of them farther than $limit dbu from the preferred access point, on [dict size $far_nets] nets"
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $by_pin] {
  puts [format "%-32s %8d" $pin $count]
}
