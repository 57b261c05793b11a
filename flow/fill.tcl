set_thread_count $::env(FILL_THREADS)
set out $::env(FILL_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set layers $::env(FILL_LAYERS)

proc microns {value} {
  return [expr {round($value * $::units)}]
}

# KEEP-OUT WIRES
# Every shape of the recurrence's nets, vias included, as the checks read it.
set keepout_net_count 0
set listing [open [file join $out keepout_shapes.txt] w]
puts $listing "units $units"
set source [open $::env(FILL_KEEPOUT_NETS)]
set keepout_shapes {}
foreach name [split [string trim [read $source]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "fill: FAIL no net $name in the layout"
    exit 1
  }
  incr keepout_net_count
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        lappend keepout_shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend keepout_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
close $source
foreach item $keepout_shapes {
  puts $listing [join $item]
}
close $listing
if {$keepout_net_count == 0 || [llength $keepout_shapes] == 0} {
  puts "fill: FAIL no keep-out net or wire"
  exit 1
}

# BLOCKAGES
# The fill tool keeps its fill-to-wire space from every wire, so each
# blockage is the keep-out less that space. They sit on one special net that
# is removed again before anything is written.
set source [open $::env(FILL_SPACING)]
set wire_space [string trim [read $source]]
close $source
set blockage [odb::dbNet_create $block fill_keepout]
$blockage setSpecial
set blockage_wire [odb::dbSWire_create $blockage ROUTED]
proc block_box {name x1 y1 x2 y2 margin} {
  set layer [$::tech findLayer $name]
  set grow [expr {max(0, [microns [expr {$margin - [dict get $::wire_space $name]}]])}]
  odb::dbSBox_create $::blockage_wire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
    [expr {$x2 + $grow}] [expr {$y2 + $grow}] FILLWIRE
}
# FILL_KEEPOUT_USE=0 leaves the keep-out open, for the area it takes.
set blocked $keepout_shapes
if {!$::env(FILL_KEEPOUT_USE)} {
  set blocked {}
}
foreach item $blocked {
  lassign $item name x1 y1 x2 y2
  set index [lsearch -exact $layers $name]
  if {$index < 0} {
    continue
  }
  block_box $name $x1 $y1 $x2 $y2 $::env(FILL_KEEPOUT)
  foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
    if {$neighbour >= 0 && $neighbour < [llength $layers]} {
      block_box [lindex $layers $neighbour] $x1 $y1 $x2 $y2 $::env(FILL_KEEPOUT_ADJACENT)
    }
  }
}

# The memories' layouts hold metal that their abstracts do not show, and
# reach 0.225 um past their outlines, so each outline is blocked whole with
# a margin on the layers they use.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name $::env(FILL_MACRO_LAYERS) {
    block_box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::env(FILL_MACRO_CLEARANCE)
  }
}

# FILL
density_fill -rules $::env(FILL_RULES)
odb::dbNet_destroy $blockage

set count {}
set listing [open [file join $out metal_shapes.txt] w]
puts $listing "units $units"
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  dict incr count $layer
  puts $listing "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $listing
foreach layer $layers {
  if {![dict exists $count $layer]} {
    puts "fill: FAIL no fill on $layer"
    exit 1
  }
}

# GROUNDED COPY
# The extractor skips fill objects, so each shape is copied onto a special
# net of ground type, which it does see.
if {$::env(FILL_GROUNDED) eq ""} {
  exit
}
set ground [odb::dbNet_create $block fill_ground]
$ground setSpecial
$ground setSigType GROUND
set ground_wire [odb::dbSWire_create $ground ROUTED]
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $ground_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
}
write_def $::env(FILL_GROUNDED)
puts "fill: [llength [$block getFills]] shapes, $keepout_net_count keep-out nets, [llength $keepout_shapes] keep-out wires"
