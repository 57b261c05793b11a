source [file join [file dirname [info script]] backend.tcl]

open_corners cts/shift
read_built_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1
set reports [file join $::env(FLOW_OUT) route global]
file mkdir $reports

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
# Overflow stops the stage here. The congestion report lists the gcells
# that exceed their adjusted capacity, also when tracks remain free.
set congestion_report [file join $reports congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report
set congested 0
if {[file exists $congestion_report]} {
  set congested [llength [regexp -all -inline -line {^violation type} [exec cat $congestion_report]]]
}

estimate_parasitics -global_routing
report_corners $reports first
set summary [open [file join $reports timing.rpt] a]
puts $summary "first all congested_gcells $congested"
close $summary
file rename -force [file join $reports timing.rpt] [file join $reports first.rpt]

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_setup
repair_hold
keep_recurrence_starts groute
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]

# REPORTS
estimate_parasitics -global_routing
report_corners $reports groute
set summary [open [file join $reports timing.rpt] a]
puts $summary "groute all antenna_nets $antennas"
close $summary

save_stage route/global
