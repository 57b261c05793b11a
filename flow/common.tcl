set design $::env(DESIGN)
set_thread_count $::env(FLOW_THREADS)

proc open_stage {stage} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db [file join $::env(FLOW_OUT) $stage $::design.odb]
}

proc save_stage {stage} {
  set folder [file join $::env(FLOW_OUT) $stage]
  file mkdir $folder
  write_db [file join $folder $::design.odb]
}

proc read_constraints {} {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  source $::env(WIRE_RC)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "no master $name in the libraries"
  }
  return $master
}

# CONSTANTS

# Each tied input with its value, found by following tie cells and the
# buffers that synthesis hangs behind them. The buffers, and then the tie
# cells, that are left without a load are removed, so the loads can be tied
# again by place.
proc take_tied_inputs {{filter {}}} {
  lassign $::env(TIE_HIGH) high_cell
  lassign $::env(TIE_LOW) low_cell
  set tied {}
  set removable {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $high_cell} {
      set value 1
    } elseif {$master eq $low_cell} {
      set value 0
    } else {
      continue
    }
    set pending [list [list [[$inst getFirstOutput] getNet] $value]]
    lappend removable $inst
    while {[llength $pending] > 0} {
      set pending [lassign $pending item]
      lassign $item net value
      if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [$load getMaster]
        if {[string match "sg13g2_buf_*" [$load_master getName]]} {
          lappend removable $load
          lappend pending [list [[$load getFirstOutput] getNet] $value]
        } elseif {$filter eq "" || [{*}$filter $iterm]} {
          lappend tied [list $iterm $value]
        }
      }
    }
  }
  foreach item $tied {
    [lindex $item 0] disconnect
  }
  foreach inst [lreverse $removable] {
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isOutputSignal]
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set busy 1
      }
    }
    if {!$busy} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && [$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $tied
}

# One new tie cell for the given inputs, all of one value. Cell and net are
# kept from repair, which would otherwise give every pin its own tie cell.
proc make_tie {name value iterms} {
  if {$value} {
    lassign $::env(TIE_HIGH) cell pin
  } else {
    lassign $::env(TIE_LOW) cell pin
  }
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [find_master $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $pin] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $tie
}

# Tie groups by place
proc tie_groups {iterms} {
  set band [dbu 40.0]
  set keyed {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $iterm]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend group [lindex $item 2]
    if {[llength $group] == $::env(TIE_FANOUT)} {
      lappend groups $group
      set group {}
    }
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# MACROS

# Macro rows and slots by name
proc macro_plan {} {
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
      continue
    }
    set name [$inst getName]
    if {[regexp {u_band([01])\W+u_delay\W} $name -> band]} {
      set slot 2
      set role dly
    } elseif {![regexp {u_band([01])\W+u_tap([01])\W+u_(act|lrn)_table\W} $name -> band slot role]} {
      error "macro $name has no place in the plan"
    }
    if {$band == 0} {
      set row [expr {$role eq "lrn" ? "spine_up" : "north"}]
    } else {
      set row [expr {$role eq "lrn" ? "spine_low" : "south"}]
    }
    dict set plan $name [dict create inst $inst band $band slot $slot role $role row $row]
  }
  return $plan
}

# TIMING

proc wire_length_option {} {
  if {$::env(MAX_WIRE_LENGTH) eq ""} {
    return {}
  }
  return [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}

# Gain register data pins
proc recurrence_endpoints {} {
  set pins {}
  foreach cell [get_cells -hierarchical $::env(RECURRENCE_ENDPOINTS)] {
    if {[get_property $cell is_sequential]} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  if {[llength $pins] == 0} {
    error "no registers match $::env(RECURRENCE_ENDPOINTS)"
  }
  return $pins
}

# The recurrence keeps a margin for the functional ECO that the functional
# constraints do not carry. Placement and repair work against a bound that
# much shorter than the clock, and the bound is lifted before any report.
# A level with no margin sets none.
proc bound_recurrence {} {
  if {$::env(RECURRENCE_SLACK_MIN) == 0} {
    return
  }
  set period [get_property [get_clocks $::env(RECURRENCE_CLOCK)] period]
  set_max_delay [expr {$period - $::env(RECURRENCE_SLACK_MIN)}] -to [recurrence_endpoints]
}

proc lift_recurrence_bound {} {
  if {$::env(RECURRENCE_SLACK_MIN) == 0} {
    return
  }
  unset_path_exceptions -to [recurrence_endpoints] -setup
}

# FAR LOADS
# Each register whose name matches one of the patterns hands its loads
# farther than reach (um) from it to a new buffer beside it, set dont_touch
# so that no later repair takes it out. The buffer and its net are named
# after the register and the suffix. Returns the number of registers split.
proc split_far_loads {patterns reach cell suffix} {
  set block [ord::get_db_block]
  set limit [dbu $reach]
  set master [find_master $cell]
  set split 0
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [[$sink getInst] getBBox]
      if {abs(([$load xMin] + [$load xMax]) / 2 - $x0) + abs(([$load yMin] + [$load yMax]) / 2 - $y0) > $limit} {
        lappend far $sink
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
    set buffer [odb::dbInst_create $block $master "${stem}_${suffix}_buffer"]
    set branch [odb::dbNet_create $block "${stem}_${suffix}"]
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
  return $split
}

# RECURRENCE STARTS
# Timing repair may take out or bypass the buffer that stood between a
# register that starts the recurrence and its far loads, and leave the
# register to drive them itself. Each stage that repairs calls this after
# its repair and before it legalizes: every register named by
# RECURRENCE_STARTS hands its loads beyond RECURRENCE_START_REACH to a
# buffer beside it. A level that names none skips it.
proc keep_recurrence_starts {stage} {
  if {[llength $::env(RECURRENCE_STARTS)] == 0} {
    return
  }
  set split [split_far_loads $::env(RECURRENCE_STARTS) $::env(RECURRENCE_START_REACH) \
               $::env(REGISTER_SPLIT_CELL) far_$stage]
  puts "recurrence starts with far loads on a buffer after the $stage repair: $split"
}
