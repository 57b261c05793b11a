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
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new_cells $inst] < 0 && [$inst isPlaced]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set targets [lmap inst $::eco_new_cells {inst_center $inst}]
detailed_placement

# A new cell that legalization put under a clock wire is blocked there and
# legalized again.
set blockages {}
for {set round 0} {$round < 5} {incr round} {
  set shut {}
  foreach inst $::eco_new_cells {
    if {[under_clock_wire $inst]} {
      lappend shut $inst
    }
  }
  if {[llength $shut] == 0} {
    break
  }
  foreach inst $shut {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement
}
puts "new cells moved from under clock wires in $round rounds"
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

set moved_most 0
foreach inst $::eco_new_cells target $targets {
  lassign [inst_center $inst] x y
  set moved_most [expr {max($moved_most, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}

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

set summary [open [file join $folder edit.rpt] w]
puts $summary "edit all new_cells [llength $::eco_new_cells]"
puts $summary "edit all touched_nets [llength $::eco_touched]"
puts $summary "edit all wires_destroyed $destroyed"
puts $summary [format "edit all largest_legalization_move_um %.1f" [microns $moved_most]]
close $summary
puts [exec cat [file join $folder edit.rpt]]

write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
