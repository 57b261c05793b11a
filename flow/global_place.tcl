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
# the cells whose masters match one of the patterns in through (by default
# the buffers that synthesis put on the net). Where chain names a variable,
# it receives those cells. A point on a macro or its halo moves down or up
# to the nearest free row.
proc loads_middle {inst {through {*_buf_*}} {chain ""}} {
  if {$chain ne ""} {
    upvar 1 $chain cells
    set cells {}
  }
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
      set passes 0
      foreach pattern $through {
        if {[string match $pattern [[$load getMaster] getName]]} {
          set passes 1
          break
        }
      }
      if {$passes} {
        if {$chain ne ""} {
          lappend cells $load
        }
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
# none drives a long wire into the recurrence. Timing-driven placement puts
# buffers and inverter pairs of its own on their nets, so the loads are
# counted through buffers and inverters, and these cells move with the
# register: left where the placer put them, beside the register's old
# place, they would have the register drive the whole way back.
if {[llength $::env(REGISTER_PULL)] > 0} {
  set block [ord::get_db_block]
  set moved 0
  set carried 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(REGISTER_PULL) {
      if {[string match $pattern [$inst getName]]} {
        set middle [loads_middle $inst {*_buf_* *_inv_*} chain]
        if {[llength $middle] == 3} {
          foreach cell [concat [list $inst] $chain] {
            move_to $cell {*}[lrange $middle 0 1]
          }
          incr moved
          incr carried [llength $chain]
        }
        break
      }
    }
  }
  if {$moved == 0} {
    error "no register matches REGISTER_PULL $::env(REGISTER_PULL)"
  }
  puts "registers moved to their loads: $moved, with $carried buffers and inverters on their nets"
}

# FAR LOADS
# Registers named by REGISTER_SPLIT hand their loads beyond
# REGISTER_SPLIT_REACH (um) to a buffer beside them, kept from repair, so
# that the register itself drives no long wire. A register whose loads are
# all that far gives them all to the buffer.
if {[llength $::env(REGISTER_SPLIT)] > 0} {
  set split [split_far_loads $::env(REGISTER_SPLIT) $::env(REGISTER_SPLIT_REACH) $::env(REGISTER_SPLIT_CELL) far]
  puts "registers with far loads on a buffer: $split"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gplace
