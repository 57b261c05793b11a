source [file join [file dirname [info script]] backend.tcl]

# SCRATCH SESSION
# Every net that the change did not touch is held as special wiring with
# its shapes, so the router sees it as fixed and routes the touched nets
# alone. The held nets get their regular wiring back in the splice.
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

# HELD NETS
set held [open [file join $folder held.txt] w]
set held_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] == "NULL"} {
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
        error "[$net getName]: a block via in the wiring"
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
}
close $held
puts "held nets: [llength $held_nets]"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPARE_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
eval $::env(ROUTER_SETUP)
set drc_report [file join $folder drc.rpt]
global_route -congestion_report_file [file join $folder congestion.rpt]
detailed_route {*}[route_options $drc_report]
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
set markers [drc_markers $drc_report]

# UNROUTED
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    puts "unrouted: $name"
    incr unrouted
  }
}

set summary [open [file join $folder route.rpt] w]
puts $summary "route all held_nets [llength $held_nets]"
puts $summary "route all touched_nets [dict size $touched]"
puts $summary "route all unrouted_nets $unrouted"
puts $summary "route all drc_markers $markers"
puts $summary "route all antenna_nets $antennas"
close $summary
puts [exec cat [file join $folder route.rpt]]

foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
if {$markers > 0 || $antennas > 0 || $unrouted > 0} {
  write_def [file join $folder $design.unfinished.def]
  error "spare route left $markers markers, $antennas antenna nets and $unrouted unrouted nets"
}
write_def [file join $folder $design.def]
