source flow/load.tcl

read_views
read_db $results/2_2_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# VDD and VSS straps alternate evenly on M6 and M7, which share those layers
# with signals now that M8 and M9 are gone.
set upper_spacing [expr {$::env(UPPER_STRAP_PITCH) / 2.0 - $::env(UPPER_STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins $::env(MAX_ROUTING_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(UPPER_STRAP_WIDTH) -spacing $upper_spacing \
  -pitch $::env(UPPER_STRAP_PITCH) -offset $::env(UPPER_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(UPPER_STRAP_WIDTH) -spacing $upper_spacing \
  -pitch $::env(UPPER_STRAP_PITCH) -offset $::env(UPPER_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# macros
# the M5 straps run on over the macros and join their M4 supply pins.
define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE -orient {R0 MY} \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/2_3_pdn_$net.rpt
}

write_checkpoint 2_3_pdn
