source [file join [file dirname [info script]] backend.tcl]

open_corners route/clock
# The functional constraints bring the wire values and routing layers, and
# the shift constraints then replace their timing.
read_stage_constraints
read_shift_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1
set reports [file join $::env(FLOW_OUT) route shift]
file mkdir $reports
set drc_report [file join $reports drc.rpt]

# HOLD ECO
# The routed trees differ from the estimates that the shift balance used, so
# hold in shift is checked once more on extracted wires. Hold cells go in as
# an ECO, and only their nets and the nets they split are routed again.
read_extracted [file join $reports $design.spef]
set before [sta::worst_slack -min]
set markers 0
set antennas 0
if {$before < $::env(SHIFT_HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}[route_options $drc_report]
  set markers [drc_markers $drc_report]
  set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
}

set summary [open [file join $reports route.rpt] w]
puts $summary [format "shift all hold_wns_before_ns %.3f" $before]
puts $summary "shift all drc_markers $markers"
puts $summary "shift all antenna_nets $antennas"
close $summary
if {$markers > 0 || $antennas > 0} {
  write_db [file join $reports $design.unfinished.odb]
  error "hold ECO left $markers markers and $antennas antenna nets"
}
save_stage route/shift
