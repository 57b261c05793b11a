source [file join [file dirname [info script]] backend.tcl]

open_corners cts
# The functional constraints bring the wire values and routing layers, and
# the shift constraints then replace their timing.
read_stage_constraints
read_shift_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1
set reports [file join $::env(FLOW_OUT) cts shift]
file mkdir $reports

# HOLD REPAIR
# Setup in shift has the whole 40 ns cycle, so only hold is repaired.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set summary [open [file join $reports timing.rpt] w]
foreach corner $::env(ROUTE_CORNERS) {
  foreach {check side} {setup max hold min} {
    puts $summary [format "shift %s %s_wns_ns %.3f" $corner $check [sta::worst_slack -$side -scene $corner]]
  }
}
close $summary
puts [exec cat [file join $reports timing.rpt]]

save_stage cts/shift
