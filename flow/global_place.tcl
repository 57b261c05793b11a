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

# MOVES TO THE LOADS
# A cell moves to the middle of the loads of its output, counted through
# the buffers that synthesis put on the net. A point on a macro or its halo
# moves down or up to the nearest free row.
proc loads_middle {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[string match *_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
        continue
      }
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set halo [dbu $::env(MACRO_HALO)]
  for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name macro} [macro_plan] {
      set box [[dict get $macro inst] getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set low [expr {[$box yMin] - 2 * $halo}]
        set high [expr {[$box yMax] + 2 * $halo}]
        set y [expr {$y - $low < $high - $y ? $low : $high}]
      }
    }
  }
  return [list $x $y $count]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# RESET ROOT
# The synchronizer named by RESET_ROOT and the bypass mux after it move to
# the middle of the registers that the reset reaches, so that the buffer
# tree that repair builds for it starts there and not at the block's edge.
if {[llength $::env(RESET_ROOT)] > 0} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(RESET_ROOT) {
      if {[string match $pattern [$inst getName]]} {
        lappend roots $inst
      }
    }
  }
  if {[llength $roots] == 0} {
    error "no cell matches RESET_ROOT $::env(RESET_ROOT)"
  }
  set widest NULL
  set widest_loads 0
  foreach root $roots {
    foreach sink [[[$root getFirstOutput] getNet] getITerms] {
      set output [[$sink getInst] getFirstOutput]
      if {[$sink isInputSignal] && $output != "NULL" && [$output getNet] != "NULL"} {
        set loads [llength [[$output getNet] getITerms]]
        if {$loads > $widest_loads} {
          set widest [$sink getInst]
          set widest_loads $loads
        }
      }
    }
  }
  lassign [loads_middle $widest] x y count
  foreach inst [concat $roots [list $widest]] {
    move_to $inst $x $y
  }
  puts [format "reset root: %s and %s moved to %.1f %.1f, the middle of %d loads" \
          [join [lmap inst $roots {$inst getName}] ", "] [$widest getName] [microns $x] [microns $y] $count]
}

# RECURRENCE STARTS
# Registers named by REGISTER_PULL move to the middle of their loads, so that
# none drives a long wire into the recurrence.
if {[llength $::env(REGISTER_PULL)] > 0} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(REGISTER_PULL) {
      if {[string match $pattern [$inst getName]]} {
        set middle [loads_middle $inst]
        if {[llength $middle] == 3} {
          move_to $inst {*}[lrange $middle 0 1]
          incr moved
        }
        break
      }
    }
  }
  if {$moved == 0} {
    error "no register matches REGISTER_PULL $::env(REGISTER_PULL)"
  }
  puts "registers moved to their loads: $moved"
}

# FAR LOADS
# Registers named by REGISTER_SPLIT hand their loads beyond
# REGISTER_SPLIT_REACH (um) to a buffer beside them, kept from repair, so
# that the register itself drives no long wire. A register whose loads are
# all that far gives them all to the buffer.
if {[llength $::env(REGISTER_SPLIT)] > 0} {
  set block [ord::get_db_block]
  set reach [dbu $::env(REGISTER_SPLIT_REACH)]
  set master [find_master $::env(REGISTER_SPLIT_CELL)]
  set split 0
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(REGISTER_SPLIT) {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [[$sink getInst] getBBox]
      if {abs(([$load xMin] + [$load xMax]) / 2 - $x0) + abs(([$load yMin] + [$load yMax]) / 2 - $y0) > $reach} {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
    set buffer [odb::dbInst_create $block $master "${stem}_far_buffer"]
    set branch [odb::dbNet_create $block "${stem}_far"]
    [$buffer findITerm A] connect $net
    [$buffer getFirstOutput] connect $branch
    foreach sink $far {
      $sink disconnect
      $sink connect $branch
    }
    $buffer setLocation [expr {$x0 - [$master getWidth] / 2}] [expr {$y0 - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr split
  }
  puts "registers with far loads on a buffer: $split"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gplace
