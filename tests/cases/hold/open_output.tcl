# usage: set argv {INPUT.odb OUTPUT.odb}, then source this script in openroad
# expect: hold.class: hold[0-9]* .* cannot be classed
# disconnects the output of the first hold cell on a scan link
lassign $argv input output
read_db $input
set block [ord::get_db_block]

set cell ""
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set cell $inst
    }
  }
  if {$cell ne ""} {
    break
  }
}
if {$cell eq ""} {
  error "no hold cell drives a scan input in $input"
}
[$cell findITerm Y] disconnect
puts "open_output: [$cell getName] drives nothing"
write_db $output
