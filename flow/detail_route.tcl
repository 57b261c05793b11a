source [file join [file dirname [info script]] backend.tcl]

open_corners route/global
read_built_constraints
set reports [file join $::env(FLOW_OUT) route detail]
file mkdir $reports
set drc_report [file join $reports drc.rpt]
set route_options [route_options $drc_report]

# DETAILED ROUTE
detailed_route {*}$route_options

# ANTENNAS
# Diodes go in only where the router could not cure a net by itself, and the
# router runs once more to connect them.
set antennas [check_antennas -report_file [file join $reports antenna_first.rpt]]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]

# RESULT
# A route that ends with markers or antennas is kept apart for inspection
# and stops the flow, so that a later make never takes it for finished.
set markers [drc_markers $drc_report]
set summary [open [file join $reports route.rpt] w]
puts $summary "droute all drc_markers $markers"
puts $summary "droute all antenna_nets $antennas"
close $summary
if {$markers > 0 || $antennas > 0} {
  write_db [file join $reports $design.unfinished.odb]
  error "detailed route left $markers markers and $antennas antenna nets"
}
save_stage route/detail

# TIMING
read_extracted [file join $reports $design.spef]
report_corners $reports droute
