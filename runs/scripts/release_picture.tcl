# geometry of a release's picture: die, macros, cells, hold cells, spare cells
# and their clusters, and the keep-out of the spares, one box a line in microns,
# for runs/scripts/release_picture.py. run from the project's root:
#   PICTURE_DB=build/shrimp_mrn/6_final.odb GEOMETRY=build/picture.txt \
#     make openroad SCRIPT=runs/scripts/release_picture.tcl NUM_THREADS=2
#   $PYTHON_EXE runs/scripts/release_picture.py build/picture.txt runs/img/NAME.png
source flow/load.tcl

foreach name {PICTURE_DB GEOMETRY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "release_picture: set $name"
  }
}
if {![file isfile $::env(PICTURE_DB)]} {
  error "release_picture: no database $::env(PICTURE_DB)"
}
read_views
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# cells by kind
set lines [list [box_line die [$block getDieArea]]]
set holds 0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend lines [box_line macro [$inst getBBox]]
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    lappend lines [box_line hold [$inst getBBox]]
    incr holds
  } elseif {[regexp {^spare_([^_]+)_} $name -> cluster]} {
    lappend lines [box_line spare [$inst getBBox]]
    dict lappend spares $cluster [$inst getBBox]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    lappend lines [box_line cell [$inst getBBox]]
  }
}
if {$holds == 0 && [dict size $spares] == 0} {
  error "release_picture: no hold cells and no spare cells in $::env(PICTURE_DB)"
}

# cluster outlines
dict for {cluster boxes} $spares {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend lines [format "cluster %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# keep-out of the spares
# the database keeps no keep-out, so the boxes are found again as
# flow/spares.tcl finds them. after the tree stage the clk root buffers and
# the hold cells of the axi_clk_en path are among them, so the areas can
# differ from those that placed the spares.
if {[dict size $spares] > 0} {
  set sensitive {}
  foreach port {axi_clk_en clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "release_picture: no port $port"
    }
    lappend sensitive [[lindex [$bterm getBPins] 0] getBBox]
  }
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      lappend sensitive [[$iterm getInst] getBBox]
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset.* [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "release_picture: [llength $gates] clock gates in u_clock_reset, expected the axi gate alone"
  }
  lappend sensitive [[lindex $gates 0] getBBox]
  set phase [$block findInst {u_clock_reset.axi_phase_q$_DFF_P_}]
  if {$phase eq "NULL"} {
    error "release_picture: no u_clock_reset.axi_phase_q"
  }
  lappend sensitive [$phase getBBox]
  set net [[$phase findITerm D] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sensitive] > 64} {
      error "release_picture: the axi_clk_en path does not reach its port"
    }
    lappend sensitive [[$driver getInst] getBBox]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set margin [dbu $::env(SPARE_KEEP_OUT)]
  foreach box $sensitive {
    lappend lines [format "keep_out %.3f %.3f %.3f %.3f" [microns [expr {[$box xMin] - $margin}]] \
      [microns [expr {[$box yMin] - $margin}]] [microns [expr {[$box xMax] + $margin}]] \
      [microns [expr {[$box yMax] + $margin}]]]
  }
}

set out [open $::env(GEOMETRY) w]
puts $out [join $lines "\n"]
close $out
puts [format "release_picture: %d hold cells, %d spare cells in %d clusters" $holds \
  [llength [concat {*}[dict values $spares]]] [dict size $spares]]
