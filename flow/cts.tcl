source [file join [file dirname [info script]] backend.tcl]

open_corners place
read_stage_constraints
set_dont_use $::env(DONT_USE)
set_opt_config -keep_tie_cells 1

# PORT BUFFERS
# Every input that switches must meet a buffer first, and later repairs
# would take out or bypass the one that placement put there. A port with a
# lone buffer keeps it, every other port gets a new one, and both kinds are
# set dont_touch.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
    set buffer [get_cells [[$load getInst] getName]]
  } else {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name ${name}_buffer -net_name ${name}_buffered]
    puts "buffer added at port $name"
  }
  set_dont_touch $buffer
}
detailed_placement

# CLOCK TREE
# The negative latency on the macro clock pins is built into the tree as a
# real lead and then removed, so the read data leave the macros early.
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_TOOL_ARGS)]
if {$::env(CLOCK_ROOT_CELL) ne ""} {
  lappend tree_options -root_buf $::env(CLOCK_ROOT_CELL)
}
set macro_pins [macro_clock_pins]
set_clock_latency -$::env(MACRO_CLOCK_LEAD) $macro_pins
clock_tree_synthesis {*}$tree_options

# GATED BRANCHES
# The tree is built again with the lateness of each late gated branch set
# as a lead on its registers, next to the macros' lead.
read_built_constraints
estimate_parasitics -placement
set slow [lindex $::env(ROUTE_CORNERS) 0]
set branches [late_gated_branches $slow $::env(GATE_COMP_LIMIT)]
unset_propagated_clock [all_clocks]
set ::clock_tree_built 0
read_stage_constraints
set_clock_latency -$::env(MACRO_CLOCK_LEAD) $macro_pins
foreach branch $branches {
  lassign $branch pins late
  set_clock_latency [expr {-$late}] $pins
}
clock_tree_synthesis {*}$tree_options

# CLOCK GATES
# The gates still late after a first global route are moved up the tree.
read_built_constraints
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set offsets [gate_route_offsets $slow]
for {set pass 1} {$pass <= $::env(GATE_LIFT_PASSES)} {incr pass} {
  set lifted [lift_clock_gates $slow $::env(GATE_LIFT_LIMIT) $offsets]
  puts "clock gates lifted in pass $pass: $lifted"
  if {$lifted == 0} {
    break
  }
  estimate_parasitics -placement
}

# ROOT DELAY
# CLOCK_ROOT_TARGET gives clocks and their mean register arrival at the slow
# corner, in the placement estimate of this stage.
foreach {clock target} $::env(CLOCK_ROOT_TARGET) {
  delay_clock_root $clock $target $slow
}

# SHIFT BALANCE
foreach clock $::env(BALANCE_CLOCKS) {
  balance_clock_root $::env(BALANCE_REFERENCE) $clock $slow
}

# TIMING REPAIR
repair_design
repair_setup
repair_hold
keep_recurrence_starts cts

# LEGALIZATION
detailed_placement
check_placement -verbose
report_design_area

# REPORTS
set reports [file join $::env(FLOW_OUT) cts]
estimate_parasitics -placement
report_corners $reports cts
report_clock_skew -digits 3 > [file join $reports skew.rpt]
report_clock_latency -digits 3 > [file join $reports latency.rpt]

save_stage cts
write_def [file join $reports $design.def]
