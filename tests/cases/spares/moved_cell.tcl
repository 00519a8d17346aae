# expect: spares.keep_out
# usage: set argv {INPUT.odb CHAINS OUTPUT.odb OUTPUT_CHAINS}, then source this script in openroad
# the first spare inverter is put beside the axi clock gate
lassign $argv input chains output output_chains
read_db $input
set block [ord::get_db_block]
set inverter [$block findInst spare_00_inv_1]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset.* [$inst getName]]} {
    set gate $inst
  }
}
if {$inverter eq "NULL" || $gate eq ""} {
  error "no spare_00_inv_1 or no axi clock gate"
}
set box [$gate getBBox]
set status [$inverter getPlacementStatus]
$inverter setPlacementStatus PLACED
$inverter setLocation [$box xMax] [$box yMin]
$inverter setPlacementStatus $status
puts "moved_cell: spare_00_inv_1 beside [$gate getName]"
write_db $output
file copy -force $chains $output_chains
