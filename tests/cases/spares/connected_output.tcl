# expect: spares.outputs
# usage: set argv {INPUT.odb CHAINS OUTPUT.odb OUTPUT_CHAINS}, then source this script in openroad
# a half-done metal ECO: the first spare NAND2 drives the first spare
# inverter of its cluster, whose input leaves the tie net
lassign $argv input chains output output_chains
read_db $input
set block [ord::get_db_block]
set nand [$block findInst spare_00_nand2_1]
set inverter [$block findInst spare_00_inv_1]
if {$nand eq "NULL" || $inverter eq "NULL"} {
  error "no spare_00_nand2_1 or spare_00_inv_1"
}
set input_pin [$inverter findITerm A]
set tie [$input_pin getNet]
set kept {}
foreach object [list $nand $inverter $tie] {
  lappend kept [$object isDoNotTouch]
  $object setDoNotTouch 0
}
$input_pin disconnect
set net [odb::dbNet_create $block spare_case_output]
[$nand findITerm Y] connect $net
$input_pin connect $net
foreach object [list $nand $inverter $tie] flag $kept {
  $object setDoNotTouch $flag
}
puts "connected_output: spare_00_nand2_1/Y drives spare_00_inv_1/A"
write_db $output
file copy -force $chains $output_chains
