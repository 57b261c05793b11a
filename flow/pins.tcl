source [file join [file dirname [info script]] common.tcl]

open_stage grid
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports by pattern
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm isSpecial]} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Even spread along an edge
proc spread {names edge low high} {
  global plan_pins
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    dict set plan_pins $name [list $edge [expr {$low + ($index + 0.5) * $step}] $low $high]
    incr index
  }
}

# STRETCHES
set plan [macro_plan]
set rows {}
dict for {name macro} $plan {
  dict lappend rows [dict get $macro row] [[dict get $macro inst] getBBox]
}
proc row_edge {boxes side} {
  set values {}
  foreach box $boxes {
    lappend values [microns [$box $side]]
  }
  return [lsort -real $values]
}
set margin $::env(MACRO_HALO_PINS)
set band0_low [expr {[lindex [row_edge [dict get $rows spine_up] yMax] end] + $margin}]
set band0_high [expr {[lindex [row_edge [dict get $rows north] yMin] 0] - $margin}]
set band1_low [expr {[lindex [row_edge [dict get $rows south] yMax] end] + $margin}]
set band1_high [expr {[lindex [row_edge [dict get $rows spine_low] yMin] 0] - $margin}]
set strip_low [expr {[microns [$core xMin]] + $margin}]
set strip_high [expr {[lindex [row_edge [dict get $rows south] xMin] 0] - $margin}]
set south_left [row_edge [dict get $rows south] xMin]
set south_right [row_edge [dict get $rows south] xMax]

# SAMPLE PORTS
set plan_pins {}
spread [ports in0_*] west $band0_low $band0_high
spread [ports in1_*] west $band1_low $band1_high
spread [ports out0_* obs0_*] east $band0_low $band0_high
spread [ports out1_* obs1_*] east $band1_low $band1_high

# APB, CLOCKS AND TEST
spread [ports apb_*] north $strip_low $strip_high
spread [ports clk pclk rst_n presetn test_mode scan_en] south $strip_low $strip_high

# SCAN CHAINS
# Each half of the chains runs west to east, so the western chains of either
# half end in the western gap of the south row and the eastern ones in the
# eastern gap.
set chains [llength [ports scan_in*]]
set gap_ports {0 {} 1 {}}
for {set chain 0} {$chain < $chains} {incr chain} {
  set gap [expr {($chain % ($chains / 2)) >= $chains / 4}]
  dict lappend gap_ports $gap "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {gap names} $gap_ports {
  spread $names south [lindex $south_right $gap] [lindex $south_left [expr {$gap + 1}]]
}

set missing {}
foreach name [ports *] {
  if {![dict exists $plan_pins $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "ports without a place: [join $missing {, }]"
}

# PIN ORDER
# The committed pin order gives each pin's edge and place. A new order is
# written only with PIN_ORDER_WRITE set, which names the file and saves no
# stage; otherwise every place in the file must lie in the stretch that the
# plan gives its pin.
proc edge_layer {edge} {
  expr {$edge in {west east} ? $::env(PIN_LAYER_SIDES) : $::env(PIN_LAYER_ENDS)}
}

proc pin_location {edge along} {
  global die
  switch $edge {
    west  {return [list [microns [$die xMin]] $along]}
    east  {return [list [microns [$die xMax]] $along]}
    south {return [list $along [microns [$die yMin]]]}
    north {return [list $along [microns [$die yMax]]]}
  }
}

set order {}
if {[info exists ::env(PIN_ORDER_WRITE)]} {
  dict for {name place} $plan_pins {
    lassign $place edge along
    place_pin -pin_name $name -layer [edge_layer $edge] -location [pin_location $edge $along] -force_to_die_boundary
  }
} else {
  set order_file [open $::env(PIN_ORDER)]
  set problems {}
  foreach line [split [read $order_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name edge index along layer
    if {![dict exists $plan_pins $name]} {
      lappend problems "$name is not a port of the design"
      continue
    }
    lassign [dict get $plan_pins $name] plan_edge plan_along low high
    if {$edge ne $plan_edge || $along < $low || $along > $high || $layer ne [edge_layer $edge]} {
      lappend problems "$name at $edge $along on $layer is outside its stretch ($plan_edge $low-$high)"
    }
    place_pin -pin_name $name -layer $layer -location [pin_location $edge $along] -force_to_die_boundary
    dict set order $name 1
  }
  close $order_file
  foreach name [dict keys $plan_pins] {
    if {![dict exists $order $name]} {
      lappend problems "$name is missing from the pin order"
    }
  }
  if {[llength $problems] > 0} {
    error "pin order: [join [lrange $problems 0 9] {; }]"
  }
}

# Placed pins, in order along each edge
set rows {}
foreach name [dict keys $plan_pins] {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge [lindex [dict get $plan_pins $name] 0]
  if {$edge in {west east}} {
    set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lappend rows [list $edge $along $name]
}
if {[info exists ::env(PIN_ORDER_WRITE)]} {
  set written [open $::env(PIN_ORDER_WRITE) w]
} else {
  file mkdir [file join $::env(FLOW_OUT) pins]
  set written [open [file join $::env(FLOW_OUT) pins pin_order.tsv] w]
}
puts $written "# Pin order of $design: pin, edge, place along the edge counted from its"
puts $written "# south or west end (0 = first), centre in um from the die origin, layer."
puts $written "# Generated by flow/pins.tcl with PIN_ORDER_WRITE set (make pin-order)."
foreach edge {west east north south} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name
    puts $written [format "%s\t%s\t%d\t%.3f\t%s" $name $edge $index $along [edge_layer $edge]]
    incr index
  }
}
close $written

if {![info exists ::env(PIN_ORDER_WRITE)]} {
  save_stage pins
}
