# expect: spares.clock
# usage: set argv {INPUT.odb CHAINS OUTPUT.odb OUTPUT_CHAINS}, then source this script in openroad
# the first spare flop is clocked behind one of the inserted clock gates
# instead of from its ungated leaf
lassign $argv input chains output output_chains
read_db $input
set block [ord::get_db_block]
set flop [$block findInst spare_00_sdfh_1]
if {$flop eq "NULL"} {
  error "no spare_00_sdfh_1"
}
set gated ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_reset.* [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      break
    }
  }
}
if {$gated eq "" || $gated eq "NULL"} {
  error "no clock gate with a gated clock net"
}
set clock_pin [$flop findITerm CLK]
set kept [$flop isDoNotTouch]
$flop setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $gated
$flop setDoNotTouch $kept
puts "gated_flop: spare_00_sdfh_1 clocked from [$gated getName]"
write_db $output
file copy -force $chains $output_chains
