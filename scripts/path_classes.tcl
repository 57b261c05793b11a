# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASS_DEF)
set ::clock_tree_built $::env(CLASS_TREE)
read_sdc $::env(SDC)
if {$::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set wires extracted
} else {
  source $::env(WIRE_RC)
  estimate_parasitics -placement
  set wires "placement estimate"
}
# Before the clock tree the clocks stay ideal.
if {$::env(CLASS_TREE)} {
  set_propagated_clock [all_clocks]
}

# CLASSES
# Each class is a set of start or end points; a path counts in every class
# that it belongs to.
set registers [all_registers -cells]

proc data_pins {pattern} {
  set found {}
  foreach cell $::registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  return $found
}

set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![string match *_CLK [get_property $pin lib_pin_name]]} {
    lappend macro_inputs $pin
  }
}
set lo_registers {}
foreach cell $registers {
  if {[string match *u_lo.* [get_full_name $cell]]} {
    lappend lo_registers $cell
  }
}
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  lappend gate_enables [get_pins -of_objects $cell -filter "name == GATE"]
}

set classes [list \
  "macro read" -from $macro_outputs \
  "macro write" -to $macro_inputs \
  "recurrence" -to [data_pins $::env(RECURRENCE_ENDPOINTS)] \
  "multipliers and tap sum" -to [concat [data_pins *_mul.product*] [data_pins *_mul.out*] [data_pins *u_act.y_*]] \
  "LO canceller to output" -from $lo_registers \
  "input ports" -from [all_inputs] \
  "output ports" -to [all_outputs] \
  "clock gates" -to $gate_enables \
  "clk reset" -from [get_cells u_clk_reset.stage2*] \
  "CTRL[8]" -from [get_cells u_regs.leakage_enable*] \
  "all" {} {}]

# REPORT
set report [open $::env(CLASS_REPORT) w]
puts $report "# $wires, [expr {$::env(CLASS_TREE) ? "propagated" : "ideal"}] clocks, slow corner, $::env(CLASS_DEF)"
puts $report "class\tslack_ns\tstart\tend"
foreach {name side objects} $classes {
  if {$side eq {}} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
  } else {
    if {[llength $objects] == 0 && $name eq "CTRL\[8\]"} {
      puts $report "$name\tnone\t-\t-"
      continue
    }
    if {[llength $objects] == 0} {
      puts "path-classes: ERROR class $name has no pins"
      exit 1
    }
    set paths [find_timing_paths $side $objects -path_delay max -sort_by_slack -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts $report "$name\tnone\t-\t-"
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $report [format "%s\t%.3f\t%s\t%s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
puts [exec cat $::env(CLASS_REPORT)]
