source [file join [file dirname [info script]] common.tcl]

open_stage scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) \
  -pitch $::env(GRID_TOP_PITCH) -offset $::env(GRID_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps run across each macro so that they cross its upright Metal4
# supply pins, and TopMetal1 feeds them from above.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(GRID_MACRO_WIDTH) \
  -pitch $::env(GRID_MACRO_PITCH) -offset $::env(GRID_MACRO_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
