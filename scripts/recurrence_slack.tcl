# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PLACED_DEF)]} {
  read_def $::env(PLACED_DEF)
  set source $::env(PLACED_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set source $::env(NETLIST)
}
read_sdc $::env(SDC)

# PARASITICS
# A netlist without placement is timed with ideal wires.
if {[info exists ::env(PLACED_DEF)]} {
  source $::env(WIRE_RC)
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  set wires "ideal wires"
}

# RECURRENCE REGISTERS
if {![string is double -strict $::env(RECURRENCE_SLACK_MIN)]} {
  puts "recurrence-slack: ERROR no slack limit given"
  exit 2
}
set registers {}
foreach cell [all_registers -cells] {
  if {[string match $::env(RECURRENCE_ENDPOINTS) [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] != $::env(RECURRENCE_REGISTERS)} {
  puts "recurrence-slack: ERROR [llength $registers] registers match $::env(RECURRENCE_ENDPOINTS),\
        expected $::env(RECURRENCE_REGISTERS)"
  exit 2
}
set endpoints [get_pins -of_objects $registers -filter "direction == input && name == D"]
if {[llength $endpoints] != [llength $registers]} {
  puts "recurrence-slack: ERROR [llength $endpoints] D pins on [llength $registers] registers"
  exit 2
}

# WORST SLACK
# An endpoint without a constrained path would hide a lost clock, so it fails.
set worst ""
set worst_pin ""
set unconstrained {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend unconstrained [get_full_name $pin]
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}

report_checks -path_delay max -to $endpoints -digits 3 -fields {fanout capacitance slew} > $::env(REPORT)

puts "design:    $source ($wires)"
puts "registers: [llength $registers] matching $::env(RECURRENCE_ENDPOINTS)"
if {[llength $unconstrained] > 0} {
  puts "recurrence-slack: FAIL [llength $unconstrained] endpoints without a constrained path,\
        first [lindex $unconstrained 0]"
  exit 1
}
puts [format "worst setup slack %.3f ns at %s, limit %.3f ns" $worst $worst_pin $::env(RECURRENCE_SLACK_MIN)]
if {$worst < $::env(RECURRENCE_SLACK_MIN)} {
  puts "recurrence-slack: FAIL"
  exit 1
}
puts "recurrence-slack: PASS"
