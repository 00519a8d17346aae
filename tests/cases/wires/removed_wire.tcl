# sourced by compare.tcl once the database is read
# takes the wire off one routed net, as the rip-up before an eco route does.
# the check must name that net alone.
set edited ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    odb::dbWire_destroy [$net getWire]
    set edited [$net getName]
    break
  }
}
if {$edited eq ""} {
  error "no routed signal net"
}
puts "wires case: edited $edited"
