source [file join [file dirname [info script]] common.tcl]

open_stage pins
read_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1
bound_recurrence

# WEST STRIP
# The input registers with the envelope, the APB bridge and the register file
# are held to the west strip, as the floorplan plans them. The placer keeps
# all other cells out of the region, so it takes only these units.
if {[llength $::env(PLACE_WEST_UNITS)] > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip_x [$core xMax]
  dict for {name macro} [macro_plan] {
    set box [[dict get $macro inst] getBBox]
    set strip_x [expr {min($strip_x, [$box xMin] - [dbu $::env(MACRO_HALO)])}]
  }
  set region [odb::dbRegion_create $block west_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] $strip_x [$core yMax]
  set group [odb::dbGroup_create $region west_strip]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PLACE_WEST_UNITS) {
      if {[string match $pattern [$inst getName]] && ![$inst isFixed]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "west strip: $members cells up to x [microns $strip_x]"
}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) -random_seed $::env(PLACE_SEED)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
lift_recurrence_bound

# The region has done its work once the strip's cells are placed. Left in,
# it would keep every later buffer out of the strip, clock tree buffers
# included, and these would stand at its edge, up to 240 um from the
# registers they drive.
if {[info exists region]} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gplace
