source flow/load.tcl

read_views
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# the functional SDC without its port commands, with the tree built.
# write_timing_model sets port delays and loads aside, but would count the
# inputs' driving cell into every arc.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# write_timing_model relates arcs to port clocks only, and clk_axi is generated
# inside the block, so the axi ports would get no arcs. without it the axi
# registers are timed from clk through their clock gate.
delete_generated_clock [get_clocks clk_axi]

# ports whose paths reach the macros
set macros [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
set clock_ports [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]
set through_macros {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[file dirname [get_full_name $pin]] in $macros} {
      lappend through_macros [get_full_name $port]
      break
    }
  }
}
foreach port [get_ports -filter "direction == output" *] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[file dirname [get_full_name $pin]] in $macros} {
      lappend through_macros [get_full_name $port]
      break
    }
  }
}

set handoff $::env(HANDOFF_DIR)
set library $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library

# header and supplies
# the SRAM macros have a typical view only, which serves every corner, so a
# figure through them is an estimate. the model lists the supplies as plain
# inputs, and they are made pg pins here.
set macro_names [lsort -unique [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] {get_property $cell ref_name}]]
if {[llength $through_macros] == 0} {
  set estimate "No port arc passes through them."
} else {
  set estimate "The arcs of these ports pass through them and are estimates: [join [lsort $through_macros] {, }]."
}
set comment "Written by make views (flow/views.tcl). $design at $corner in mode func, from 6_final.odb and 6_final.spef with propagated clocks, without derates, port drivers or loads.\
  The axi_ arcs are related to clk, whose every second rising edge reaches the AXI registers as clk_axi.\
  The SRAM macros ([join $macro_names {, }]) have a typical view only, so every figure through them is an estimate. $estimate"

set file [open $library]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set edits 0
incr edits [regsub {comment\s*: "";} $text "comment : \"$comment\";" text]
incr edits [regsub {\n([ \t]*)lu_table_template} $text "\n\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);\n\n\\1lu_table_template" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub [format {pin\("%s"\) \{[^\}]*\}} $supply] $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "$library: $edits of 4 header and supply edits applied"
}
set file [open $library w]
puts -nonewline $file $text
close $file

# the abstract, with the generator named in a comment line
if {$corner eq "SS"} {
  set lef $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts $file "# $design abstract, written by make views (flow/views.tcl) from 6_final.odb"
  puts -nonewline $file $text
  close $file
}
