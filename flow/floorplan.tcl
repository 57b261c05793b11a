source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE_NAME)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getName] eq $::env(MACRO_MASTER)} {
    lappend macros $inst
    incr macro_area $area
  } else {
    incr cell_area $area
  }
}
if {[llength $macros] != 10} {
  error "expected 10 macros of $::env(MACRO_MASTER), found [llength $macros]"
}

# Core and die size
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set ratio $::env(CORE_WIDTH_RATIO)
set rows [expr {round(sqrt($core_area / $ratio) / $row_height)}]
set sites [expr {round($ratio * $rows * $row_height / $site_width)}]

# A level that keeps a released outline gives its core in um instead.
if {$::env(FIXED_CORE) ne ""} {
  lassign $::env(FIXED_CORE) width height
  set sites [expr {round([dbu $width] / double($site_width))}]
  set rows [expr {round([dbu $height] / double($row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The die is exactly twice as wide as tall. The north and south margins are
# the smallest on the routing grid from DIE_MARGIN up that leaves east and
# west margins on the site grid; these then come out about twice as wide.
set tracks_file [open $::env(TRACKS_INFO)]
set tracks {}
foreach line [split [read $tracks_file] "\n"] {
  if {[llength $line] == 4} {
    lassign $line layer axis offset pitch
    dict set tracks $layer $axis [list $offset $pitch]
  }
}
close $tracks_file
set y_pitch [dbu [lindex [dict get $tracks $::env(MIN_ROUTING_LAYER) Y] 1]]
if {$rows % 2 != 0} {
  incr rows
  set core_height [expr {$rows * $row_height}]
}
set margin_y [expr {int(ceil([dbu $::env(DIE_MARGIN)] / double($y_pitch))) * $y_pitch}]
for {set step 0} {$step < 64} {incr step} {
  set margin_x [expr {$core_height + 2 * $margin_y - $core_width / 2}]
  if {$margin_x >= $margin_y && $margin_x % $site_width == 0} {
    break
  }
  incr margin_y $y_pitch
}
if {$step == 64 || 2 * ($core_height + 2 * $margin_y) != $core_width + 2 * $margin_x} {
  error "no die twice as wide as tall on the grid for a core of $core_width x $core_height"
}

if {$::env(FIXED_DIE) ne ""} {
  lassign $::env(FIXED_DIE) width height
  if {[dbu $width] != $core_width + 2 * $margin_x || [dbu $height] != $core_height + 2 * $margin_y} {
    error "die [microns [expr {$core_width + 2 * $margin_x}]] x [microns [expr {$core_height + 2 * $margin_y}]] um is not the fixed $width x $height um"
  }
}

initialize_floorplan -site $::env(SITE_NAME) \
  -die_area [list 0 0 [microns [expr {$core_width + 2 * $margin_x}]] [microns [expr {$core_height + 2 * $margin_y}]]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
                [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]

dict for {layer axes} $tracks {
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# MACROS
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set macro_master [find_master $::env(MACRO_MASTER)]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set gap [dbu $::env(MACRO_GAP)]
set spine_gap [dbu $::env(SPINE_GAP)]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Macro slots from the east edge
set slot_x(2) [expr {$core_lx + (($core_ux - $macro_width - $core_lx) / $site_width) * $site_width}]
set slot_x(1) [expr {$core_lx + (($slot_x(2) - $gap - $macro_width - $core_lx) / $site_width) * $site_width}]
set slot_x(0) [expr {$core_lx + (($slot_x(1) - $gap - $macro_width - $core_lx) / $site_width) * $site_width}]
set west_strip [expr {$slot_x(0) - $core_lx}]
if {[microns $west_strip] < $::env(WEST_STRIP_MIN)} {
  error "west strip [microns $west_strip] um is under $::env(WEST_STRIP_MIN) um"
}

set channel [expr {($core_uy - $core_ly - 4 * $macro_height - $spine_gap) / 2}]
set spine_low [expr {(($core_ly + $macro_height + $channel) / $grid) * $grid}]
set row_y(south) $core_ly
set row_y(spine_low) $spine_low
set row_y(spine_up) [expr {$spine_low + $macro_height + $spine_gap}]
set row_y(north) [expr {$core_uy - $macro_height}]
set row_orient(south) MX
set row_orient(spine_low) R0
set row_orient(spine_up) MX
set row_orient(north) R0

set placed {}
dict for {name macro} [macro_plan] {
  dict with macro {}
  if {[dict exists $placed $row $slot]} {
    error "macros [dict get $placed $row $slot] and $name share one place"
  }
  dict set placed $row $slot $name
  $inst setOrient $row_orient($row)
  $inst setLocation $slot_x($slot) $row_y($row)
  $inst setPlacementStatus FIRM
  puts [format "macro %-45s %-9s %3s at %.3f %.3f" $name $row $row_orient($row) \
          [microns $slot_x($slot)] [microns $row_y($row)]]
}

# KEEP-OUTS
# Rows are cut around each macro at the narrow halo, and pieces narrower than
# the gap between macros are dropped. A blockage over each macro row then adds
# the wider halo on the pin side.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(MACRO_GAP)

set halo [dbu $::env(MACRO_HALO)]
set halo_pins [dbu $::env(MACRO_HALO_PINS)]
foreach row {south spine_low spine_up north} {
  set slots [dict get $placed $row]
  set last [expr {[dict size $slots] - 1}]
  set pins_south [expr {$row_orient($row) eq "R0"}]
  set lx [expr {max($core_lx, $slot_x(0) - $halo)}]
  set ux [expr {min($core_ux, $slot_x($last) + $macro_width + $halo)}]
  set ly [expr {max($core_ly, $row_y($row) - ($pins_south ? $halo_pins : $halo))}]
  set uy [expr {min($core_uy, $row_y($row) + $macro_height + ($pins_south ? $halo : $halo_pins))}]
  create_blockage -region [list [microns $lx] [microns $ly] [microns $ux] [microns $uy]]
}

# MACRO TIES
# The tied macro pins are given tie cells of their own, a few pins each, fixed
# in the first free row beyond the halo on the pin side.
proc on_macro {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::env(MACRO_MASTER)}]
}
set tied {}
foreach item [take_tied_inputs on_macro] {
  lassign $item iterm value
  dict lappend tied "[[$iterm getInst] getName] $value" $iterm
}

proc sites_free {row first span} {
  for {set k $first} {$k < $first + $span} {incr k} {
    if {[info exists ::taken($row,$k)]} {
      return 0
    }
  }
  return 1
}

foreach row [$block getRows] {
  set row_orients([lindex [$row getOrigin] 1]) [$row getOrient]
}
lassign $::env(TIE_HIGH) tie_cell
set tie_width [[find_master $tie_cell] getWidth]
set tie_count 0
foreach inst $macros {
  set name [$inst getName]
  set prefix [regsub {u_ram$} $name {}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set tie_y [expr {$core_ly + (([$box yMin] - $halo_pins - $core_ly) / $row_height - 1) * $row_height}]
  } else {
    set tie_y [expr {$core_ly + int(ceil(double([$box yMax] + $halo_pins - $core_ly) / $row_height)) * $row_height}]
  }
  set index 0
  foreach value {0 1} {
    if {![dict exists $tied "$name $value"]} {
      continue
    }
    foreach group [tie_groups [dict get $tied "$name $value"]] {
      set tie [make_tie "${prefix}tie_[expr {$value ? "hi" : "lo"}]_$index" $value $group]
      incr index
      incr tie_count
      set sum 0
      foreach iterm $group {
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      set first [expr {round(double($sum / [llength $group] - $tie_width / 2 - $core_lx) / $site_width)}]
      set span [expr {$tie_width / $site_width}]
      while {![sites_free $tie_y $first $span]} {
        incr first
      }
      for {set k $first} {$k < $first + $span} {incr k} {
        set taken($tie_y,$k) 1
      }
      set x [expr {$core_lx + $first * $site_width}]
      $tie setOrient $row_orients($tie_y)
      $tie setLocation $x $tie_y
      $tie setPlacementStatus FIRM
    }
  }
}

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPORT
file mkdir [file join $::env(FLOW_OUT) floorplan]
set report [open [file join $::env(FLOW_OUT) floorplan floorplan.rpt] w]
set core_um2 [expr {[microns $core_width] * [microns $core_height]}]
puts $report [format "cell_area_um2 %.0f" [expr {[microns [microns $cell_area]]}]]
puts $report [format "macro_area_um2 %.0f" [expr {[microns [microns $macro_area]]}]]
puts $report [format "core_um %.2f %.2f" [microns $core_width] [microns $core_height]]
puts $report [format "die_um %.2f %.2f" [microns [expr {$core_width + 2 * $margin_x}]] [microns [expr {$core_height + 2 * $margin_y}]]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * [microns [microns [expr {$cell_area + $macro_area}]]] / $core_um2}]]
puts $report [format "west_strip_um %.2f" [microns $west_strip]]
puts $report [format "channel_um %.2f" [microns $channel]]
puts $report "tie_cells $tie_count"
close $report

save_stage floorplan
write_def [file join $::env(FLOW_OUT) floorplan $design.def]
