# usage: set argv {INPUT.odb OUTPUT.odb}, then source this script in openroad
# expect: hold.master: hold[0-9]* is BUFx4_ASAP7_75t_R
# swaps the first hold cell to a BUFx4, a master that hold repair may not use
lassign $argv input output
read_db $input
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no BUFx4_ASAP7_75t_R in the database"
}

set cell ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "no hold cell in $input"
}
$cell swapMaster $master
puts "unknown_master: [$cell getName] is now [$master getName]"
write_db $output
