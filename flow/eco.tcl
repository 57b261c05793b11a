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
set folder [file join $::env(ECO_OUT) edit]
file mkdir $folder
set block [ord::get_db_block]

# EDITS
index_clock_wires
set steps $::env(ECO_STEPS)
leakage_edits [file join $steps step_i dpd_leakage_step.v] [file join $steps step_q dpd_leakage_step.v] \
  [file join $steps readback dpd_leakage_readback.v] [lsearch -all $::env(SPARE_NEAR) *]

# PLACEMENT
# Fill is taken out so the new cells can be legalized, with every other cell
# locked, and put back afterwards. Only fill cells next to a new cell change.
remove_fillers
set moved_most [legalize_cells $::eco_new_cells]

# LONG WIRES ON THE RECURRENCE
# Chosen on the trial's timing: the base's extracted wires, and the placement
# estimate for the nets that the step touched.
set summary [open [file join $folder edit.rpt] w]
set split {}
if {$::env(ECO_SPLIT_MAX) > 0} {
  set dropped [trial_parasitics [file join $::env(ECO_BASE) $design.spef] [file join $folder kept.spef]]
  puts $summary "edit all spef_nets_dropped $dropped"
  set split [split_far_loads $summary]
  set moved_most [expr {max($moved_most, [legalize_cells $split])}]
}

check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# WIRES
# Every net that lost or gained a pin is routed again from scratch.
set names [open [file join $folder touched.txt] w]
set destroyed 0
foreach net $::eco_touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts $names [$net getName]
}
close $names

puts $summary "edit all new_cells [llength $::eco_new_cells]"
puts $summary "edit all touched_nets [llength $::eco_touched]"
puts $summary "edit all wires_destroyed $destroyed"
puts $summary [format "edit all largest_legalization_move_um %.1f" [microns $moved_most]]
close $summary
puts [exec cat [file join $folder edit.rpt]]

write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
