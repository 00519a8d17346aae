# usage: set argv {INPUT.odb OUTPUT.odb}, then source this script in openroad
# moves the clock pin of one flop of the group pipeline behind a chain of
# twelve buffers, which must show as skew and insertion delay of clk.
lassign $argv input output
read_db $input
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_L in the database"
}

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_group.* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop of the group pipeline"
}

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master long_branch_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block long_branch_$index]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
puts "long_branch: [$flop getName] clocked through 12 buffers"
write_db $output
