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

# CLOCK NEIGHBOURS
# Held clock wires are indexed by layer in square bins, so that a changed
# wire on the next track beside one can be found.
set ::neighbour_bin 5000
set ::held_bins {}

proc bins_of {x1 y1 x2 y2} {
  set found {}
  for {set column [expr {$x1 / $::neighbour_bin}]} {$column <= $x2 / $::neighbour_bin} {incr column} {
    for {set row [expr {$y1 / $::neighbour_bin}]} {$row <= $y2 / $::neighbour_bin} {incr row} {
      lappend found $column,$row
    }
  }
  return $found
}

proc index_held_rect {layer x1 y1 x2 y2} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set pitch [$layer getPitch]
  foreach bin [bins_of [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]] {
    dict lappend ::held_bins [$layer getName],$bin [list $x1 $y1 $x2 $y2]
  }
}

# The parts of a changed wire that run along a held clock wire on the next
# track for more than ECO_NEIGHBOUR_LENGTH, less one pitch at each end, so
# that the wire's own vias stay free.
proc neighbour_span {layer x1 y1 x2 y2} {
  set pitch [$layer getPitch]
  set least [expr {int($::env(ECO_NEIGHBOUR_LENGTH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set spans {}
  foreach bin [bins_of $x1 $y1 $x2 $y2] {
    set key [$layer getName],$bin
    if {![dict exists $::held_bins $key]} {
      continue
    }
    foreach rect [dict get $::held_bins $key] {
      lassign $rect hx1 hy1 hx2 hy2
      set x_gap [expr {max($x1, $hx1) - min($x2, $hx2)}]
      set y_gap [expr {max($y1, $hy1) - min($y2, $hy2)}]
      if {$x_gap < -$least && $y_gap > 0 && $y_gap < $pitch} {
        lappend spans [list [expr {max($x1, $hx1) + $pitch}] $y1 [expr {min($x2, $hx2) - $pitch}] $y2]
      } elseif {$y_gap < -$least && $x_gap > 0 && $x_gap < $pitch} {
        lappend spans [list $x1 [expr {max($y1, $hy1) + $pitch}] $x2 [expr {min($y2, $hy2) - $pitch}]]
      }
    }
  }
  return $spans
}

proc changed_neighbours {touched} {
  set block [ord::get_db_block]
  set found {}
  set shape [odb::dbShape]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] == "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $::env(ECO_NEIGHBOUR_LAYERS)} {
        continue
      }
      foreach span [neighbour_span $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        lappend found [list $net $layer {*}$span]
      }
    }
  }
  return [lsort -unique $found]
}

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
  foreach rect $rects {
    index_held_rect {*}$rect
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

# A changed wire on the next track beside a held clock wire adds to the
# clock's load: beside the gated branch of one accumulator's write
# registers, new wires on both neighbouring tracks made it 0.019 ns later.
# Each such span is blocked where the changed wire lay, and its net is
# routed again, for at most ECO_NEIGHBOUR_ROUNDS rounds.
set blockages {}
for {set round 1} {$round <= $::env(ECO_NEIGHBOUR_ROUNDS)} {incr round} {
  set neighbours [changed_neighbours $touched]
  set nets [lsort -unique [lmap item $neighbours {[lindex $item 0] getName}]]
  puts "round $round: [llength $neighbours] changed spans beside held clock wires, on [llength $nets] nets"
  if {[llength $nets] == 0} {
    break
  }
  foreach item $neighbours {
    lassign $item net layer x1 y1 x2 y2
    lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -congestion_report_file [file join $folder congestion.rpt]
  detailed_route {*}[route_options $drc_report]
}
set left [llength [changed_neighbours $touched]]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]
set markers [drc_markers $drc_report]

set summary [open [file join $folder route.rpt] w]
puts $summary "route all held_clock_nets $held_count"
puts $summary "route all drc_markers $markers"
puts $summary "route all clock_neighbour_spans $left"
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
