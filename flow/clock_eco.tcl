source [file join [file dirname [info script]] backend.tcl]

# CLOCK ECO
# The gates that the clock tree stage moved up the tree were judged on
# global-route estimates; after detailed routing some of their branches come
# out early. On extracted wires, each gated branch that is early by more
# than CLOCK_ECO_EARLY gets one buffer of CLOCK_ECO_CELL in front of its
# gate's clock input, and so does each leaf buffer of the tree whose
# registers are early by as much. Only the new buffers and the nets they
# split are routed again.

# CLOCK_ECO_CORNERS can name the corners of this stage alone. With the fast
# corner loaded too, the arrivals behind some clock gates read up to
# 0.07 ns off the clock report's, which times one corner a session.
if {$::env(CLOCK_ECO_CORNERS) ne ""} {
  set ::env(ROUTE_CORNERS) $::env(CLOCK_ECO_CORNERS)
}
open_corners route/detail
read_built_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1
set reports [file join $::env(FLOW_OUT) route clock]
file mkdir $reports
set drc_report [file join $reports drc.rpt]

# With CLOCK_ECO_BESIDE set, a new buffer stands next to the cell it feeds,
# so that the long wire before it stays with the stronger driver and every
# buffer adds about the same delay.
# A leaf late by more than CLOCK_ECO_LATE in the first pass moves onto the
# input net of the tree buffer that drives it, where that net has room, and
# the next pass judges it again. A tree buffer that fed it alone is taken
# out, so the net above keeps its number of loads. Only a tree buffer may
# drive the net above: four leaves moved onto a clock gate's output made
# its one remaining leaf 0.6 ns late. Clock gates stay where they are, and
# no leaf moves across an inverter.
proc lift_input {iterm} {
  set old_net [$iterm getNet]
  set driver [tree_driver $old_net]
  if {$driver eq "" || [inverting $driver]} {
    return ""
  }
  set parent [[$driver findITerm A] getNet]
  if {[tree_driver $parent] eq ""} {
    return ""
  }
  set loads [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
  set alone [expr {[llength [$old_net getITerms]] == 2}]
  if {!$alone && $loads >= $::env(CTS_CLUSTER_SIZE)} {
    return ""
  }
  $iterm disconnect
  $iterm connect $parent
  if {$alone} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
  return [$parent getName]
}

proc place_beside {buffer inst} {
  if {!$::env(CLOCK_ECO_BESIDE)} {
    return
  }
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Branches are judged against the mean arrival of the clock's registers
# plus CLOCK_ECO_REFERENCE, which a layout with late gated branches sets
# above 0.
# A second pass, where CLOCK_ECO_PASSES asks for one, judges the branches
# again on the wires that the first pass routed.
read_extracted [file join $reports $design.detail.spef]
set slow [lindex $::env(ROUTE_CORNERS) 0]
set delayed {}
set markers 0
set antennas 0
for {set pass 1} {$pass <= $::env(CLOCK_ECO_PASSES)} {incr pass} {
  if {$pass > 1} {
    read_extracted [file join $reports $design.pass$pass.spef]
  }
  set states {}
  set changed {}
  set lifts {}
  set suffix [expr {$pass == 1 ? "_delay" : "_delay$pass"}]

  foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      continue
    }
    set clock [gate_clock $gate $slow]
    if {$clock eq ""} {
      continue
    }
    if {![dict exists $states $clock]} {
      dict set states $clock [clock_state $clock $slow]
    }
    set late [gate_lateness $gate $slow [expr {[dict get [dict get $states $clock] mean] + $::env(CLOCK_ECO_REFERENCE)}]]

    if {$late >= -$::env(CLOCK_ECO_EARLY)} {
      continue
    }
    set name [$gate getName]
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/$::env(CLOCK_GATE_INPUT)"]
    set tag [string map {. _ [ _ ] _ \\ {}} $name]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_ECO_CELL) \
      -buffer_name ${tag}$suffix -net_name ${tag}$suffix]
    place_beside $buffer $gate
    lappend changed $name
    puts [format "gated branch of %s early by %.3f ns: one %s in front of its gate" \
      $name [expr {-$late}] $::env(CLOCK_ECO_CELL)]
  }

  # Leaf buffers that drive flip-flops only. Where CLOCK_ECO_GATED_LEAVES
  # is 0, leaves behind a clock gate move only with their gate, since a
  # delay cell in front of one of them lightens the gate's load and moves
  # the others earlier.
  foreach leaf [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    if {!$::env(CLOCK_ECO_GATED_LEAVES)} {
      set gated 0
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
          set gated 1
        }
      }
      if {$gated} {
        continue
      }
    }
    set times {}
    set clock {}
    foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set found {}
      if {[[$sink getMaster] isSequential] && [[$sink getMaster] getName] ni [list $::env(MACRO_MASTER) $::env(CLOCK_GATE_CELL)]} {
        set found [clock_arrival [get_pins "[string map {[ \\[ ] \\]} [$sink getName]]/[[$iterm getMTerm] getName]"] $slow]
      }
      if {$found eq ""} {
        set times {}
        break
      }
      lassign $found clock time
      lappend times $time
    }
    if {[llength $times] == 0} {
      continue
    }
    if {![dict exists $states $clock]} {
      dict set states $clock [clock_state $clock $slow]
    }
    set late [expr {[mean $times] - [dict get [dict get $states $clock] mean] - $::env(CLOCK_ECO_REFERENCE)}]
    set name [$leaf getName]
    if {$pass == 1 && $::env(CLOCK_ECO_LATE) > 0 && $late > $::env(CLOCK_ECO_LATE)} {
      lappend lifts [list "leaf $name" [$leaf findITerm A] $late]
      continue
    }
    if {$late >= -$::env(CLOCK_ECO_EARLY)} {
      continue
    }
    set cell $::env(CLOCK_ECO_CELL)
    foreach pair $::env(CLOCK_ECO_CELL_FOR) {
      lassign [split $pair :] leaf_cell delay_cell
      if {[[$leaf getMaster] getName] eq $leaf_cell} {
        set cell $delay_cell
      }
    }
    if {$::env(CLOCK_ECO_AFTER_CELL) ne ""} {
      # CLOCK_ECO_AFTER_STEP, where set, is the delay that one buffer
      # after a leaf adds, and a leaf gets as many as come nearest its
      # earliness: a leaf that the first pass moved up a level can come
      # out early by two buffers' worth.
      set count 1
      if {$::env(CLOCK_ECO_AFTER_STEP) ne ""} {
        set count [expr {max(1, round(-$late / $::env(CLOCK_ECO_AFTER_STEP)))}]
      }
      set cell $::env(CLOCK_ECO_AFTER_CELL)
      for {set step 1} {$step <= $count} {incr step} {
        set tag [expr {$step == 1 ? "" : "_$step"}]
        set buffer [insert_buffer -net [[$leaf getFirstOutput] getNet] -buffer_cell $cell \
          -buffer_name ${name}$suffix$tag -net_name ${name}$suffix$tag]
        place_beside $buffer $leaf
      }
      set where after
    } else {
      set count 1
      set buffer [insert_buffer -load_pins [get_pins $name/A] -buffer_cell $cell \
        -buffer_name ${name}$suffix -net_name ${name}$suffix]
      place_beside $buffer $leaf
      set where "in front of"
    }
    lappend changed $name
    puts [format "leaf %s early by %.3f ns: %s %s %s it" $name [expr {-$late}] \
      [expr {$count == 1 ? "one" : $count}] $cell $where]
  }

  # The late ones move only once every branch has been judged, since a
  # moved input leaves its new net's extracted load behind.
  foreach lift $lifts {
    lassign $lift what iterm late
    set moved [lift_input $iterm]
    if {$moved ne ""} {
      lappend changed [[$iterm getInst] getName]
    }
    puts [format "%s late by %.3f ns: %s" $what $late [expr {$moved eq "" ? "no room above it" : "moved up onto $moved"}]]
  }

  if {[llength $changed] > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route {*}[route_options $drc_report]
    set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
    if {$antennas > 0} {
      repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
      check_placement -verbose
      detailed_route {*}[route_options $drc_report]
      set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
    }
    set markers [drc_markers $drc_report]
  }
  lappend delayed {*}$changed
  if {[llength $changed] == 0} {
    break
  }
}

set summary [open [file join $reports route.rpt] w]
puts $summary "clock all delayed_gates [llength $delayed]"
puts $summary "clock all drc_markers $markers"
puts $summary "clock all antenna_nets $antennas"
close $summary
if {$markers > 0 || $antennas > 0} {
  write_db [file join $reports $design.unfinished.odb]
  error "clock ECO left $markers markers and $antennas antenna nets"
}
save_stage route/clock

# TIMING
read_extracted [file join $reports $design.spef]
report_corners $reports clock
