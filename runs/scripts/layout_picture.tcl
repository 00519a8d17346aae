# the layout picture of a finished build: placement density over the routed
# block, with the routing and cut layers hidden so that the macros and the
# cells show rather than the strap grid. run from the project's root:
#   PICTURE=runs/img/NAME.png make openroad SCRIPT=runs/scripts/layout_picture.tcl NUM_THREADS=2
source flow/load.tcl
read_views
read_db $results/6_final.odb
set options [list -display_option {Misc/Instances/names false} -display_option {{Heat Maps/Placement Density} true}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
gui::set_heatmap Placement rebuild
save_image -width 800 {*}$options $::env(PICTURE)
