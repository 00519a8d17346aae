source flow/load.tcl
array set option $argv
set corner $option(-corner)

read_views
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_SS)] {
  read_liberty $lib
}
read_verilog $option(-netlist)
link_design $design
read_spef $option(-spef)

# the conditions under which flow/views.tcl writes the models. derates are
# left out too, because write_timing_model sets them aside.
set ::clock_tree_built 1
read_sdc $option(-sdc)
set_propagated_clock [all_clocks]
delete_generated_clock [get_clocks clk_axi]
unset_timing_derate

set file [open $option(-ports)]
set names [split [string trim [read $file]] "\n"]
close $file

# each path starts or ends at the port at time zero
set ports {}
foreach name $names {
  set port [get_ports $name]
  lappend ports $port
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock clk $port
  } else {
    set_output_delay 0 -clock clk $port
  }
}

sta::redirect_file_begin $option(-out)
foreach port $ports {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        sta::report_line "== $corner $check $edge $name"
        report_checks -${edge}_from $port -path_delay $side -format full -digits 3
      }
    }
  } else {
    foreach edge {rise fall} {
      sta::report_line "== $corner output $edge $name"
      report_checks -${edge}_to $port -path_delay max -format full -digits 3
    }
  }
}
sta::report_line "== end"
sta::redirect_file_end
