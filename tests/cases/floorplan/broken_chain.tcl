# usage: set argv {INPUT.odb OUTPUT.odb}, then source this script in openroad
# opens the first link of chain 5, the SI pin that scan_in[5] reaches.
lassign $argv input output
read_db $input
set block [ord::get_db_block]

set nets [list [[$block findBTerm "scan_in\[5\]"] getNet]]
set link ""
while {$link eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set link $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$link eq ""} {
  error "scan_in\[5\] reaches no SI pin"
}
$link disconnect
puts "broken_chain: SI of [[$link getInst] getName] opened"
write_db $output
