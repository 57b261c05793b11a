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
  global die placed
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  {set location [list [microns [$die xMin]] $along]; set layer $::env(PIN_LAYER_SIDES)}
      east  {set location [list [microns [$die xMax]] $along]; set layer $::env(PIN_LAYER_SIDES)}
      south {set location [list $along [microns [$die yMin]]]; set layer $::env(PIN_LAYER_ENDS)}
      north {set location [list $along [microns [$die yMax]]]; set layer $::env(PIN_LAYER_ENDS)}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed $name $edge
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
set placed {}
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
  if {![dict exists $placed $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "ports without a place: [join $missing {, }]"
}

save_stage pins
