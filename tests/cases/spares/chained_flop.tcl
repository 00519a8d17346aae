# expect: spares.scan
# usage: set argv {INPUT.odb CHAINS OUTPUT.odb OUTPUT_CHAINS}, then source this script in openroad
# the chain list gains the first spare flop at the end of chain 0, as a
# scan stage that took every SDFH would write it
lassign $argv input chains output output_chains
read_db $input
if {[[ord::get_db_block] findInst spare_00_sdfh_1] eq "NULL"} {
  error "no spare_00_sdfh_1"
}
set fd [open $chains]
set lines [split [string trim [read $fd]] \n]
close $fd
set edited {}
set inside 0
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out count]} {
    if {$inside} {
      lappend edited spare_00_sdfh_1
    }
    set inside [expr {$chain == 0}]
    if {$inside} {
      set line "chain $chain $scan_in $scan_out [expr {$count + 1}]"
    }
  }
  lappend edited $line
}
if {$inside} {
  lappend edited spare_00_sdfh_1
}
set fd [open $output_chains w]
puts $fd [join $edited \n]
close $fd
puts "chained_flop: spare_00_sdfh_1 added to chain 0"
write_db $output
