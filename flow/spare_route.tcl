source [file join [file dirname [info script]] backend.tcl]

# SCRATCH SESSION
# Every net that the change did not touch is held as special wiring with
# its shapes, so the router sees it as fixed and routes the touched nets
# alone. The held nets get their regular wiring back in the splice. The
# touched nets start from the wires that they keep (flow/spare_keep.py), and
# the router adds the rest.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
set folder [file join $::env(ECO_OUT) route]
file mkdir $folder
read_def [file join $::env(ECO_OUT) edit $design.keep.def]
set block [ord::get_db_block]

set touched {}
set channel [open [file join $::env(ECO_OUT) edit touched.txt] r]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

proc regsplit_violations {text} {
  set parts {}
  set start 0
  foreach match [regexp -all -indices -inline -line {^violation type} $text] {
    lappend parts [string range $text $start [expr {[lindex $match 0] - 1}]]
    set start [lindex $match 0]
  }
  lappend parts [string range $text $start end]
  return $parts
}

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

# FROZEN LAYERS
# Blockages cover the layers that keep their masks, except around the kept
# wires, so the router draws nothing new there; they are removed before the
# DEF is written.
set obstructions_before [llength [$block getObstructions]]
set blockages {}
set channel [open [file join $::env(ECO_OUT) edit blanket.txt] r]
set tech [ord::get_db_tech]
while {[gets $channel line] >= 0} {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq "" || $y2 eq ""} {
    error "unparsed blockage: $line"
  }
  lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
close $channel
puts "blockages on the frozen layers: [llength $blockages]"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPARE_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
eval $::env(ROUTER_SETUP)
set drc_report [file join $folder drc.rpt]
global_route -congestion_report_file [file join $folder congestion.rpt]
detailed_route {*}[route_options $drc_report]

# ANTENNAS
# The router's own cure routes a net again on other layers, which took a
# kept net's wires off Metal4 and Metal5. Antennas are cured here with
# bridges on the free layers alone, and the kept wires stay as they are. A
# net that needs more fails the route, and its spare is left out.
set antennas [check_antennas -report_file [file join $folder antenna_first.rpt]]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_CELL) {*}$::env(SPARE_ANTENNA_ARGS)
  detailed_route {*}[route_options $drc_report]
}
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]

# MARKERS
# A marker whose every net is held or special lies between fixed wires and
# the blockages, which are gone from the DEF; it is counted apart. Every
# marker that names a touched net, or no net, counts.
set plain_touched {}
foreach name [dict keys $touched] {
  dict set plain_touched [string map {\\ {}} $name] 1
}
set markers 0
set blockage_markers 0
set channel [open $drc_report r]
set text [read $channel]
close $channel
foreach entry [lrange [regsplit_violations $text] 1 end] {
  if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
    error "marker without sources in $drc_report: [string range $entry 0 80]"
  }
  set names [regexp -all -inline {net:(\S+)} $sources]
  set fixed [expr {[llength $names] > 0}]
  foreach {- name} $names {
    if {[dict exists $plain_touched [string map {\\ {}} $name]]} {
      set fixed 0
    }
  }
  if {$fixed} {
    incr blockage_markers
  } else {
    incr markers
  }
}
if {$markers + $blockage_markers != [drc_markers $drc_report]} {
  error "markers read [expr {$markers + $blockage_markers}], in the report [drc_markers $drc_report]"
}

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
puts $summary "route all fixed_blockage_markers $blockage_markers"
puts $summary "route all antenna_nets $antennas"
close $summary
puts [exec cat [file join $folder route.rpt]]

foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[llength [$block getObstructions]] != $obstructions_before} {
  error "blockages left in the design"
}
if {$markers > 0 || $antennas > 0 || $unrouted > 0} {
  write_def [file join $folder $design.unfinished.def]
  error "spare route left $markers markers, $antennas antenna nets and $unrouted unrouted nets"
}
write_def [file join $folder $design.def]
