source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(ROUTE_THREADS)

# CORNERS
proc open_corners {stage} {
  define_corners {*}$::env(ROUTE_CORNERS)
  foreach corner $::env(ROUTE_CORNERS) {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $::env(FLOW_OUT) $stage $::design.odb]
}

# CONSTRAINTS
# The router's own settings come after the wire values of the constraints,
# which would otherwise replace them.
# Clock trunks, the clock nets that reach no register or macro pin, are
# held to the layers in CLOCK_TRUNK_LAYERS. They took those layers anyway,
# and the tree builder prices a trunk by the layers it will be routed on, so
# the tree is then balanced on the wires that routing gives it.
proc read_stage_constraints {} {
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
  eval $::env(ROUTER_SETUP)
}

# The port budgets in the SDC count from the mean register arrival once the
# tree is built, so the SDC is read again after every change to the tree.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_stage_constraints
  set_propagated_clock [all_clocks]
}

# Shift times every crossing between the clocks, which the functional
# constraints leave out of hold. Reading its constraints drops the
# functional ones.
proc read_shift_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::env(SHIFT_SDC) {
    read_sdc -mode shift $sdc
  }
  set_propagated_clock [all_clocks]
}

# ROUTING
proc route_options {drc_report} {
  return [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITER) -or_seed $::env(DRT_SEED) \
    -verbose 1 {*}$::env(DRT_TOOL_ARGS)]
}

proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  foreach corner $::env(ROUTE_CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc drc_markers {drc_report} {
  return [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}

# CLOCK ARRIVALS
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      foreach pin $::env(MACRO_CLOCK_PINS) {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  return $pins
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_mean {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(MACRO_MASTER)} {
      set found [clock_arrival $pin $corner]
      if {$found ne ""} {
        lappend times [lindex $found 1]
      }
    }
  }
  return [mean $times]
}

# CLOCK GATES
# The tree builder hangs a clock gate at the leaf level and builds its own
# subtree below it, so gated registers arrive late. A gate whose registers
# are late by more than the limit is moved up the tree onto the input net of
# the buffer that drives it, or of the next one up where that net is full.
proc gated_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# An inverter of the tree turns the clock over, so a sink moved across one
# would take the opposite edge.
proc inverting {inst} {
  return [string match *_inv_* [[$inst getMaster] getName]]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Each move is timed again and taken back unless the gated registers come
# closer to the mean without falling early by more than the limit, the skew
# of their clock grows by no more than
# GATE_LIFT_SKEW_GROWTH and no macro clock pin loses more than a little of
# its lead, since the new load slows the net it joins. Several gated groups
# can be late at once, so a move that brings one of them in may widen the
# skew a little while the others are still out.
#
# Register arrivals carry the offset of their gated branch from
# ::sink_offsets (see gate_route_offsets).
set ::sink_offsets {}

proc clock_state {clock corner} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set found [clock_arrival $pin $corner]
    if {$found eq ""} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MACRO_MASTER)} {
      lappend macros [lindex $found 1]
    } else {
      set name [get_full_name $pin]
      set offset [expr {[dict exists $::sink_offsets $name] ? [dict get $::sink_offsets $name] : 0.0}]
      lappend registers [expr {[lindex $found 1] + $offset}]
    }
  }
  return [dict create mean [mean $registers] skew [expr {[tcl::mathfunc::max {*}$registers] \
    - [tcl::mathfunc::min {*}$registers]}] macros $macros]
}

proc gate_lateness {gate corner mean} {
  set times {}
  foreach pin [gated_sinks $gate] {
    set found [clock_arrival $pin $corner]
    if {$found ne ""} {
      lappend times [lindex $found 1]
    }
  }
  if {[llength $times] == 0} {
    return 0.0
  }
  return [expr {[mean $times] - $mean}]
}

proc gate_clock {gate corner} {
  foreach pin [gated_sinks $gate] {
    set found [clock_arrival $pin $corner]
    if {$found ne ""} {
      return [lindex $found 0]
    }
  }
  return {}
}

proc lift_clock_gates {corner limit {offsets {}}} {
  set lifted 0
  set states {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      continue
    }
    set clock [gate_clock $gate $corner]
    if {$clock eq ""} {
      continue
    }
    if {![dict exists $states $clock]} {
      dict set states $clock [clock_state $clock $corner]
    }
    set before [dict get $states $clock]
    set offset [expr {[dict exists $offsets [$gate getName]] ? [dict get $offsets [$gate getName]] : 0.0}]
    set late [expr {[gate_lateness $gate $corner [dict get $before mean]] + $offset}]
    if {$late < $limit} {
      continue
    }

    # A full net is passed over on the way up only if the gate is late by
    # about one more tree level for each level it climbs.
    set clock_input [$gate findITerm $::env(CLOCK_GATE_INPUT)]
    set old_net [$clock_input getNet]
    set net $old_net
    set target {}
    set inversions 0
    for {set level 1} {$level <= $::env(GATE_LIFT_LEVELS)} {incr level} {
      if {$late < $limit + ($level - 1) * $::env(GATE_LIFT_STEP)} {
        break
      }
      set driver [tree_driver $net]
      if {$driver eq ""} {
        break
      }
      incr inversions [inverting $driver]
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$inversions % 2 == 0 && $loads < $::env(CTS_CLUSTER_SIZE)} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      continue
    }

    $clock_input disconnect
    $clock_input connect $target
    estimate_parasitics -placement
    set after [clock_state $clock $corner]
    set now [expr {[gate_lateness $gate $corner [dict get $after mean]] + $offset}]
    set macro_rise [tcl::mathfunc::max 0.0 {*}[lmap old [dict get $before macros] new [dict get $after macros] \
      {expr {$new - $old}}]]
    if {abs($now) < abs($late) && $now > -$limit && [dict get $after skew] <= [dict get $before skew] + $::env(GATE_LIFT_SKEW_GROWTH) \
        && $macro_rise <= $::env(GATE_LIFT_MACRO_RISE)} {
      dict set states $clock $after
      incr lifted
    } else {
      $clock_input disconnect
      $clock_input connect $old_net
      estimate_parasitics -placement
    }
  }
  return $lifted
}

# GATED BRANCHES
# The tree builder leaves small gated groups late even where it was asked to
# balance them. Their mean lateness, measured on the built tree, is set as a
# negative latency on their registers' clock pins, and the tree is built
# again; the builder then gives it as real skew and removes the latency.
proc late_gated_branches {corner limit} {
  set branches {}
  set states {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      continue
    }
    set clock [gate_clock $gate $corner]
    if {$clock eq ""} {
      continue
    }
    if {![dict exists $states $clock]} {
      dict set states $clock [clock_state $clock $corner]
    }
    set late [gate_lateness $gate $corner [dict get [dict get $states $clock] mean]]
    if {abs($late) > $limit} {
      lappend branches [list [gated_sinks $gate] $late]
      puts [format "gated branch of %s late by %.3f ns" [$gate getName] $late]
    }
  }
  return $branches
}

# Routing moves gated branches against the rest by up to 0.13 ns. The
# offset of each gate is its lateness from a first global route less that
# from the placement estimate; the moves of lift_clock_gates are judged on
# the placement estimate plus these offsets.
proc gate_route_offsets {corner} {
  set lateness {}
  foreach mode {placement global_routing} {
    estimate_parasitics -$mode
    set states {}
    foreach gate [[ord::get_db_block] getInsts] {
      if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
      }
      set clock [gate_clock $gate $corner]
      if {$clock eq ""} {
        continue
      }
      if {![dict exists $states $clock]} {
        dict set states $clock [clock_state $clock $corner]
      }
      dict set lateness $mode [$gate getName] \
        [gate_lateness $gate $corner [dict get [dict get $states $clock] mean]]
    }
  }
  set offsets {}
  set ::sink_offsets {}
  dict for {name late} [dict get $lateness placement] {
    if {![dict exists $lateness global_routing $name]} {
      continue
    }
    set offset [expr {[dict get $lateness global_routing $name] - $late}]
    dict set offsets $name $offset
    foreach pin [gated_sinks [[ord::get_db_block] findInst $name]] {
      dict set ::sink_offsets [get_full_name $pin] $offset
    }
    if {abs($offset) > 0.03} {
      puts [format "gate %s: %.3f ns placed, %+.3f ns routed" $name $late $offset]
    }
  }
  estimate_parasitics -placement
  return $offsets
}

# SHIFT BALANCE
# In shift both clocks come from one tester edge and every crossing between
# them is timed, so the shorter tree is delayed at its root until its mean
# arrival is within the tolerance of the longer one.
proc balance_clock_root {reference clock corner} {
  set target [register_mean $reference $corner]
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set added 0
  set arrival [register_mean $clock $corner]
  while {$arrival < $target - $::env(BALANCE_TOLERANCE)} {
    if {$added == $::env(BALANCE_MAX_BUFFERS)} {
      error "$clock is still [expr {$target - $arrival}] ns ahead of $reference after $added buffers"
    }
    insert_buffer -net [$port_net getName] -buffer_cell $::env(BALANCE_BUFFER) \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    incr added
    estimate_parasitics -placement
    set arrival [register_mean $clock $corner]
  }
  puts [format "%s balanced to %s with %d buffers: %.3f ns against %.3f ns" \
    $clock $reference $added $arrival $target]
}

# ROOT DELAY
# Buffers at the clock port until the mean register arrival reaches the
# target, so that a new tree keeps the insertion delay of another layout.
proc delay_clock_root {clock target corner} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set added 0
  set arrival [register_mean $clock $corner]
  while {$arrival < $target - $::env(BALANCE_TOLERANCE)} {
    if {$added == $::env(BALANCE_MAX_BUFFERS)} {
      error "$clock is still [expr {$target - $arrival}] ns short of $target ns after $added buffers"
    }
    insert_buffer -net [$port_net getName] -buffer_cell $::env(BALANCE_BUFFER) \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
    incr added
    estimate_parasitics -placement
    set arrival [register_mean $clock $corner]
  }
  puts [format "%s delayed at its root with %d buffers: %.3f ns against %.3f ns" $clock $added $arrival $target]
}

# SETUP REPAIR
# The accumulator gain registers keep the margin that the functional ECO
# needs, so their clock pins carry it as extra setup uncertainty while the
# repair runs. The SDC does not carry it.
proc repair_setup {} {
  set clock_pins [get_pins -of_objects [get_cells -of_objects [recurrence_endpoints]] -filter "name == CLK"]
  set_clock_uncertainty -setup [expr {$::env(SETUP_UNCERTAINTY) + $::env(RECURRENCE_SLACK_MIN)}] $clock_pins
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)

  # Repair can leave chains of rebuffer cells on a side path that it then
  # fails on. Such chains are removed and the repair runs once more. The
  # call is guarded against an empty list, because remove_buffers without
  # names strips every buffer, the clock tree included.
  if {[sta::worst_slack -max] < 0} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match rebuffer* [$inst getName]]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          lappend chained [$inst getName] [[$iterm getInst] getName]
        }
      }
    }
    set chained [lsort -unique $chained]
    puts "rebuffer cells in chains: [llength $chained]"
    if {[llength $chained] > 0} {
      remove_buffers {*}$chained
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)
    }
  }
  unset_clock_uncertainty -setup $clock_pins
}

# HOLD REPAIR
# The macros need more hold margin than the registers, so their clock pins
# carry it as extra hold uncertainty while the repair runs.
proc repair_hold {} {
  set macro_pins [macro_clock_pins]
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(MACRO_HOLD_MARGIN)}] $macro_pins
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_clock_uncertainty -hold $macro_pins
}

# TIMING SUMMARY
proc recurrence_endpoints {} {
  set endpoints {}
  foreach cell [get_cells -hierarchical $::env(RECURRENCE_ENDPOINTS)] {
    if {[get_property $cell is_sequential]} {
      lappend endpoints [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  if {[llength $endpoints] == 0} {
    error "no registers match $::env(RECURRENCE_ENDPOINTS)"
  }
  return $endpoints
}

proc report_corners {folder stage} {
  set summary [open [file join $folder timing.rpt] w]
  foreach corner $::env(ROUTE_CORNERS) {
    foreach {check side} {setup max hold min} {
      puts $summary [format "%s %s %s_wns_ns %.3f" $stage $corner $check \
        [sta::worst_slack -$side -scene $corner]]
      puts $summary [format "%s %s %s_tns_ns %.3f" $stage $corner $check \
        [sta::total_negative_slack -$side -scene $corner]]
    }
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {fanout capacitance slew} \
      -digits 3 > [file join $folder setup_$corner.rpt]
    report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 \
      > [file join $folder hold_$corner.rpt]
  }
  set slow [lindex $::env(ROUTE_CORNERS) 0]
  set endpoints [recurrence_endpoints]
  report_checks -path_delay max -scene $slow -to $endpoints -digits 3 > [file join $folder recurrence.rpt]
  set worst 1e9
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts $summary [format "%s %s recurrence_slack_ns %.3f" $stage $slow $worst]
  foreach item {max_slew max_capacitance max_fanout} {
    puts $summary [format "%s all %s_violations %d" $stage $item [sta::${item}_violation_count]]
  }
  close $summary
  puts [exec cat [file join $folder timing.rpt]]
}
