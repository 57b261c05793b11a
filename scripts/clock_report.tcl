set corner $::env(CLOCK_CORNER)
set budget $::env(CLOCK_SKEW_BUDGET)
lassign $::env(MACRO_LEAD_RANGE) lead_min lead_max
set report [open $::env(CLOCK_REPORT) w]
set arrivals [open "[file rootname $::env(CLOCK_REPORT)].tsv" w]
set failures 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  note "FAIL $text"
  incr ::failures
}

# DESIGN
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(WIRE_RC)
set_propagated_clock [all_clocks]
if {[file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set wires "estimated from global routes"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
note "corner $corner, wires $wires, database $::env(CLOCK_DB)"

# ARRIVALS
# Each clock pin gets the mean of its early and late arrival of the rising
# edge. A pin whose arrival cannot be read fails the report.
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_macro {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MACRO_MASTER)}]
}

# A tree must stand between the clock port and every sink, so no sink may
# hang on the port net itself.
proc on_port_net {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 0}]
}

foreach clock [lmap item [all_clocks] {get_name $item}] {
  set registers {}
  set macros {}
  set bare_sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[on_port_net $pin]} {
      lappend bare_sinks [get_full_name $pin]
    }
    set time [arrival $clock $pin]
    if {$time eq ""} {
      continue
    }
    puts $arrivals "$clock\t[get_full_name $pin]\t$time"
    if {[is_macro $pin]} {
      lappend macros [list [get_full_name $pin] $time]
    } else {
      lappend registers [list [get_full_name $pin] $time]
    }
  }
  if {[llength $bare_sinks] > 0} {
    fail "$clock has no tree: [llength $bare_sinks] sinks hang on the port net, such as [lindex $bare_sinks 0]"
  }
  if {[llength $registers] == 0} {
    fail "$clock has no registers"
    continue
  }

  set times [lmap item $registers {lindex $item 1}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set sorted [lsort -real -index 1 $registers]
  note [format "%s registers %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f" \
    $clock [llength $registers] $earliest $mean $latest]
  note [format "%s skew_ns %.3f budget_ns %.3f earliest %s latest %s" \
    $clock $skew $budget [lindex $sorted 0 0] [lindex $sorted end 0]]
  if {$skew > $budget} {
    fail [format "%s skew %.3f ns exceeds the budget of %.3f ns" $clock $skew $budget]
  }

  # MACRO LEAD
  # The lead is held to its range at the slow corner, where the macro read
  # path binds. At the other corners the macros must only stay ahead.
  foreach item $macros {
    lassign $item name time
    set lead [expr {$mean - $time}]
    note [format "%s macro %s insertion_ns %.3f lead_ns %.3f" $clock $name $time $lead]
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      fail [format "%s lead %.3f ns is outside %.2f to %.2f ns" $name $lead $lead_min $lead_max]
    } elseif {$lead <= 0} {
      fail [format "%s lead %.3f ns leaves the macro behind the registers" $name $lead]
    }
  }
}

close $arrivals
if {$failures > 0} {
  note "clock report $corner: FAIL ($failures)"
  close $report
  exit 1
}
note "clock report $corner: PASS"
close $report
