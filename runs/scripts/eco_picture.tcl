# geometry of the eco's picture: die, macros, every cell, the eco's cells and
# its keep-out areas, one box a line in microns, for runs/scripts/eco_picture.py.
# run from the project's root on the eco's run folder:
#   GEOMETRY=build/eco1/picture.txt make openroad SCRIPT=runs/scripts/eco_picture.tcl \
#     RESULTS_DIR=build/eco1/shrimp_mrn NUM_THREADS=2
#   $PYTHON_EXE runs/scripts/eco_picture.py build/eco1/picture.txt runs/img/NAME.png
source flow/load.tcl
read_views
read_db $results/6_final.odb
set block [ord::get_db_block]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set fd [open $results/7_eco1_cells.txt]
set eco [dict create]
foreach name [split [string trim [read $fd]] "\n"] {
  if {[$block findInst $name] eq "NULL"} {
    error "no eco cell $name in $results/6_final.odb"
  }
  dict set eco $name 1
}
close $fd

set out [open $::env(GEOMETRY) w]
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
  } elseif {[dict exists $eco [$inst getName]]} {
    puts $out [box_line eco [$inst getBBox]]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    puts $out [box_line cell [$inst getBBox]]
  }
}
set fd [open $results/7_eco1_keep_out.txt]
foreach area [split [string trim [read $fd]] "\n"] {
  lassign $area x0 y0 x1 y1
  puts $out [format "keep_out %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
close $fd
close $out
