source [file join [file dirname [info script]] backend.tcl]

# SCRATCH SESSION
# The router moves clock trunks that lie near a changed net even when their
# wires are FIXED or dont_touch. Here every clock net that the ECO did not
# touch becomes a special net with its shapes as special wires, which the
# router takes as fixed. The session starts from the DEF because the held
# nets are rebuilt from it, and its routing of the other nets is spliced
# back under the regular clock wiring afterwards.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
set folder [file join $::env(ECO_OUT) route]
file mkdir $folder
read_def [file join $::env(ECO_OUT) edit $design.def]
set block [ord::get_db_block]

set touched {}
set channel [open [file join $::env(ECO_OUT) edit touched.txt] r]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# HELD CLOCK NETS
set held [open [file join $folder held.txt] w]
set held_count 0
set held_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]] || [$net getWire] == "NULL"} {
    continue
  }
  set rects {}
  set vias {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        error "[$net getName]: a block via in the clock wiring"
      }
      set box [$via getBBox]
      lappend vias [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  }
  foreach item $vias {
    lassign $item via x y
    odb::dbSBox_create $swire $via $x $y NONE
  }
  puts $held [$net getName]
  lappend held_nets $net
  incr held_count
}
close $held
puts "held clock nets: $held_count"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
eval $::env(ROUTER_SETUP)
set drc_report [file join $folder drc.rpt]
global_route -congestion_report_file [file join $folder congestion.rpt]
detailed_route {*}[route_options $drc_report]
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
set markers [drc_markers $drc_report]

set summary [open [file join $folder route.rpt] w]
puts $summary "route all held_clock_nets $held_count"
puts $summary "route all drc_markers $markers"
puts $summary "route all antenna_nets $antennas"
close $summary
puts [exec cat [file join $folder route.rpt]]
# The held nets leave without wiring. Their special shapes cannot all be
# written as DEF paths, and the splice restores their regular wiring.
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
if {$markers > 0 || $antennas > 0} {
  write_def [file join $folder $design.unfinished.def]
  error "ECO route left $markers markers and $antennas antenna nets"
}
write_def [file join $folder $design.def]
