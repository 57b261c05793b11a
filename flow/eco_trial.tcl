source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

# BASE
define_corners {*}$::env(ROUTE_CORNERS)
foreach corner $::env(ROUTE_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $::env(ECO_BASE) $design.odb]
read_built_constraints
set reports $::env(ECO_TRIAL_OUT)
file mkdir $reports
set slow [lindex $::env(ROUTE_CORNERS) 0]
set base_spef [file join $::env(ECO_BASE) $design.spef]

proc report_recurrence {label} {
  set endpoints [recurrence_endpoints]
  set worst ""
  set worst_pin ""
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  report_checks -path_delay max -scene $::slow -to $endpoints -digits 3 -fields {fanout capacitance} \
    > [file join $::reports recurrence_$label.rpt]
  puts $::summary [format "%s recurrence_slack_ns %.3f %s" $label $worst $worst_pin]
  puts [format "%s: worst recurrence slack %.3f ns at %s" $label $worst $worst_pin]
}

set summary [open [file join $reports trial.rpt] w]
foreach corner $::env(ROUTE_CORNERS) {
  read_spef -corner $corner $base_spef
}
report_recurrence before

# EDITS
index_clock_wires
leakage_edits [file join $::env(ECO_STEPS) step_i dpd_leakage_step.v] \
  [file join $::env(ECO_STEPS) step_q dpd_leakage_step.v] \
  [file join $::env(ECO_STEPS) readback dpd_leakage_readback.v] $::env(ECO_TRIAL_GROUPS)
puts $summary "trial new_cells [llength $::eco_new_cells]"
puts $summary "trial touched_nets [llength $::eco_touched]"

# LEGALIZATION OF THE NEW CELLS
remove_fillers
set largest [legalize_cells $::eco_new_cells]

# PARASITICS
set kept_spef [file join $reports kept.spef]
puts $summary "trial spef_nets_dropped [trial_parasitics $base_spef $kept_spef]"

# LONG WIRES ON THE RECURRENCE
if {$::env(ECO_SPLIT_MAX) > 0} {
  report_recurrence step
  set split [split_far_loads $summary]
  set largest [expr {max($largest, [legalize_cells $split])}]
  puts $summary "trial split_spef_nets_dropped [trial_parasitics $base_spef $kept_spef]"
}
puts $summary "trial new_cells_all [llength $::eco_new_cells]"
puts $summary [format "trial largest_legalization_move_um %.1f" [microns $largest]]
report_recurrence after
report_checks -path_delay max -scene $slow -through [get_pins -of_objects [get_nets u_regs.leakage_enable]] \
  -digits 3 > [file join $reports enable.rpt]
close $summary
write_def [file join $reports $design.def]
