# the preferred access point and access-pattern index of every connected pin,
# one pin a line, as a database holds them or after pin_access in this
# session. run from the project's root:
#   AP_DB=build/shrimp_mrn/5_2_route.odb AP_OUT=stored.txt AP_MODE=stored \
#     make openroad SCRIPT=runs/scripts/access_points.tcl NUM_THREADS=2
# AP_MODE is stored (as read), pa (pin_access on the routed database) or
# pa_unrouted (pin_access after every signal wire is destroyed)
source flow/load.tcl
read_views
read_db $::env(AP_DB)
set block [ord::get_db_block]
set mode $::env(AP_MODE)
if {$mode ni {stored pa pa_unrouted}} {
  error "AP_MODE is $mode, not stored, pa or pa_unrouted"
}

if {$mode eq "pa_unrouted"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "access points: $destroyed wires destroyed"
}
if {$mode ne "stored"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  pin_access
}

set fd [open $::env(AP_OUT) w]
foreach inst [$block getInsts] {
  set index [$inst getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend points [[$point getLayer] getName]:$x,$y
    }
    puts $fd "[$inst getName]/[[$iterm getMTerm] getName] index=$index preferred={$points}"
  }
}
close $fd
