source [file join [file dirname [info script]] common.tcl]

open_stage stitch
read_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1

# DESIGN RULES
# The functional constraints hold scan_en low by case analysis, so its net
# gets a buffer tree only with -case_ports. MAX_WIRE_LENGTH, where set,
# buffers every longer wire.
buffer_ports
repair_design -case_ports {*}[wire_length_option]

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
bound_recurrence
repair_timing -setup {*}$::env(PLACE_REPAIR_OPTIONS)
keep_recurrence_starts place
detailed_placement
lift_recurrence_bound
check_placement -verbose
report_design_area

# TIMING
set reports [file join $::env(FLOW_OUT) place]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $reports hold.rpt]
report_failing_paths -format tsv -slack_max 1.0 -max_count 50 -file [file join $reports near_critical.tsv]

set endpoints [recurrence_endpoints]
set recurrence_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
report_checks -path_delay max -to $endpoints -fields {fanout capacitance slew} -digits 3 \
  > [file join $reports recurrence.rpt]

set summary [open [file join $reports timing.rpt] w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
puts $summary [format "recurrence_slack_ns %.3f" $recurrence_slack]
puts $summary "recurrence_endpoints [llength $endpoints]"
close $summary
report_wns
report_tns
report_worst_slack -min

# SUPPLIES
global_connect

save_stage place
write_def [file join $reports $design.def]
