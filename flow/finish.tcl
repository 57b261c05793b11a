source [file join [file dirname [info script]] backend.tcl]

open_corners route/shift
read_built_constraints
set reports [file join $::env(FLOW_OUT) final]
file mkdir $reports

# FILL
# Plain fill cells only. Decap cells placed after routing break Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
save_stage final
write_def [file join $reports $design.def]

# PARASITICS
read_extracted [file join $reports $design.spef]

# REPORTS
report_corners $reports final
report_clock_skew -digits 3 > [file join $reports skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits.rpt]
set summary [open [file join $reports timing.rpt] a]
puts $summary "final all antenna_nets $antennas"

# SHIFT MODE
# The shift constraints replace the functional ones, so they come last.
read_shift_constraints
foreach corner $::env(ROUTE_CORNERS) {
  foreach {check side} {setup max hold min} {
    puts $summary [format "shift %s %s_wns_ns %.3f" $corner $check [sta::worst_slack -$side -scene $corner]]
  }
  report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 \
    > [file join $reports shift_hold_$corner.rpt]
}
close $summary
puts [exec cat [file join $reports timing.rpt]]
