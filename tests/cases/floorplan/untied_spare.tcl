# usage: set argv {INPUT.odb OUTPUT.odb}, then source this script in openroad
# the scan enable of one spare flop moves from its tie-low cell to the net of
# scan_en, as a scan stage that took every SDFH would leave it
lassign $argv input output
read_db $input
set block [ord::get_db_block]
set flop [$block findInst spare_00_sdfh_1]
if {$flop eq "NULL"} {
  error "no spare_00_sdfh_1"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set pin [$flop findITerm SE]
$flop setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $scan_enable
write_db $output
