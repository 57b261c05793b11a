source [file join [file dirname [info script]] common.tcl]

open_stage gplace
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# SPARE GATES
# Each accumulator's gain register holds SPARE_WORDS words (I and Q), and
# each word gets half of the group as a compact cluster at the middle of its
# flip-flops, since the ECO's step on a word is one block of logic from the
# word's gain to its register. The types are interleaved so that every type
# is at hand in every part of the cluster. The cluster is laid out at
# SPARE_DENSITY of its square, so that the cells it pushes aside stay near.
# Inputs are tied low and every cell is kept from repair.
set cells {}
set counts {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] cell count
  dict set counts $cell $count
}
while {[dict size $counts] > 0} {
  dict for {cell count} $counts {
    lappend cells $cell
    if {$count > 1} {
      dict set counts $cell [expr {$count - 1}]
    } else {
      dict unset counts $cell
    }
  }
}

proc bit_index {name} {
  if {![regexp {\\?\[([0-9]+)\\?\]} $name -> bit]} {
    error "no bit index in $name"
  }
  return $bit
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set words $::env(SPARE_WORDS)
set spare_count 0
set group_index 0
foreach pattern $::env(SPARE_NEAR) {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern$::env(SPARE_BITS) [$inst getName]] && [$inst isPlaced]} {
      lappend flops [list [bit_index [$inst getName]] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  if {[llength $flops] == 0 || [llength $flops] % $words != 0} {
    error "[llength $flops] register bits match $pattern$::env(SPARE_BITS), not a multiple of $words words"
  }
  set width [expr {[llength $flops] / $words}]
  set inputs {}
  set spares {}
  set index 0
  for {set word 0} {$word < $words} {incr word} {
    set sum_x 0
    set sum_y 0
    foreach item [lrange $flops [expr {$word * $width}] [expr {($word + 1) * $width - 1}]] {
      lassign [center [lindex $item 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle_x [expr {$sum_x / $width}]
    set middle_y [expr {$sum_y / $width}]
    set share [lrange $cells [expr {$word * [llength $cells] / $words}] [expr {($word + 1) * [llength $cells] / $words - 1}]]
    set area 0
    foreach cell $share {
      set master [find_master $cell]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows [expr {max(1, round(sqrt($area / $::env(SPARE_DENSITY)) / $row_height))}]
    set per_row [expr {int(ceil([llength $share] / double($rows)))}]
    set pitch [expr {$area / $::env(SPARE_DENSITY) / ($rows * $row_height) / $per_row}]
    set place 0
    foreach cell $share {
      set spare [odb::dbInst_create $block [find_master $cell] "spare_${group_index}_$index"]
      set x [expr {round($middle_x + (($place % $per_row) - ($per_row - 1) / 2.0) * $pitch)}]
      set y [expr {round($middle_y + (($place / $per_row) - ($rows - 1) / 2.0) * $row_height)}]
      place_near $spare $x $y
      lappend spares $spare
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      incr index
      incr place
    }
    puts [format "spare group %d word %d: %d cells in %d rows around %.1f %.1f" $group_index $word \
            [llength $share] $rows [microns $middle_x] [microns $middle_y]]
  }
  set tie_index 0
  foreach group [tie_groups $inputs] {
    set tie [make_tie "spare_${group_index}_tie_$tie_index" 0 $group]
    lassign [center [[lindex $group 0] getInst]] x y
    place_near $tie $x $y
    incr tie_index
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  puts [format "spare group %d near %s: %d cells and %d tie cells" $group_index $pattern [llength $cells] $tie_index]
  incr spare_count [llength $cells]
  incr group_index
}

# GENERIC SPARES
# A level with no named change gets SPARE_GRID columns and rows of small
# groups over the core instead. A group whose point falls on a macro or its
# halo moves to the nearest edge of it, up or down into the channel.
if {[llength $::env(SPARE_GRID)] == 2} {
  lassign $::env(SPARE_GRID) columns grid_rows
  set core [$block getCoreArea]
  set halo [dbu $::env(MACRO_HALO)]
  set reach [dbu 10.0]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo - $reach}] [expr {[$box yMin] - $halo - $reach}] \
                            [expr {[$box xMax] + $halo + $reach}] [expr {[$box yMax] + $halo + $reach}]]
    }
  }
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($grid_rows))}]
      foreach box $blocked {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set y [expr {$y - $ly < $uy - $y && $ly > [$core yMin] + $reach ? $ly : $uy}]
        }
      }
      set y [expr {min(max($y, [$core yMin] + $reach), [$core yMax] - $reach)}]
      set inputs {}
      set spares {}
      set index 0
      foreach cell $cells {
        set spare [odb::dbInst_create $block [find_master $cell] "spare_${group_index}_$index"]
        set offset [expr {($index % 4 - 1.5) * [dbu 6.0]}]
        place_near $spare [expr {round($x + $offset)}] [expr {round($y + ($index / 4 - 1) * $row_height)}]
        lappend spares $spare
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr index
      }
      set tie_index 0
      foreach group [tie_groups $inputs] {
        set tie [make_tie "spare_${group_index}_tie_$tie_index" 0 $group]
        lassign [center [[lindex $group 0] getInst]] tie_x tie_y
        place_near $tie $tie_x $tie_y
        incr tie_index
      }
      foreach inst $spares {
        $inst setDoNotTouch 1
      }
      puts [format "spare group %d: %d cells and %d tie cells around %.1f %.1f" $group_index \
              [llength $cells] $tie_index [microns $x] [microns $y]]
      incr spare_count [llength $cells]
      incr group_index
    }
  }
}

# CLOCK DOMAINS
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input != "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

set flops {pclk {} clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flip-flop [$inst getName] is clocked from '$clock'"
  }
  lassign [center $inst] x y
  dict lappend flops $clock [list $x $y $inst]
}

# CHAIN ORDER
# Chains are balanced to one flip-flop, and the pclk flip-flops head chain 0.
# The first half of the chains takes the northern flip-flops and the second
# half the southern ones, so that no chain crosses the spine. Each chain takes
# a slab of its half from west to east and runs up and down narrow columns,
# so it starts and ends at the southern side of its half.
proc serpentine {items} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set columns [expr {2 * max(1, round(sqrt($count * double($width) / $height) / 2))}]
  set by_x [lsort -integer -index 0 $items]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $by_x $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  return $order
}

set chains $::env(SCAN_CHAINS)
set pclk_flops [dict get $flops pclk]
set total [expr {[llength $pclk_flops] + [llength [dict get $flops clk]]}]
set north_count [expr {-[llength $pclk_flops]}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain < $chains / 2} {
    incr north_count $length($chain)
  }
}
set by_y [lsort -integer -decreasing -index 1 [dict get $flops clk]]
set halves [list [lsort -integer -index 0 [lrange $by_y 0 [expr {$north_count - 1}]]] \
                 [lsort -integer -index 0 [lrange $by_y $north_count end]]]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    set start 0
  }
  set half [lindex $halves [expr {$chain >= $chains / 2}]]
  set count $length($chain)
  if {$chain == 0} {
    set head [serpentine $pclk_flops]
    set count [expr {$count - [llength $head]}]
  } else {
    set head {}
  }
  set body [serpentine [lrange $half $start [expr {$start + $count - 1}]]]
  incr start $count
  set order($chain) [lmap item [concat $head $body] {lindex $item 2}]
  set pclk_count($chain) [llength $head]
}

proc is_sync {inst} {
  foreach pattern $::env(SCAN_SYNC) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
# A flip-flop whose RESET_B is tied has no reset value, so scan_out would be
# unknown after reset in functional mode if a chain ended on one.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Registers named in SCAN_END_AVOID have a reset but take their data from
# registers without one, so they are unknown again an edge after reset.
proc fit_to_end {inst} {
  if {[is_sync $inst] || ![has_reset $inst]} {
    return 0
  }
  foreach pattern $::env(SCAN_END_AVOID) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {[llength $order($chain)] - 1}]
  for {set k $last} {$k > $pclk_count($chain) && ![fit_to_end [lindex $order($chain) $k]]} {incr k -1} {}
  if {$k != $last} {
    set swap [lindex $order($chain) $k]
    lset order($chain) $k [lindex $order($chain) $last]
    lset order($chain) $last $swap
  }
  if {![fit_to_end [lindex $order($chain) end]]} {
    error "chain $chain ends on a synchronizer or on a flip-flop without reset"
  }
}

# STITCHING
# A long hop gets a buffer beside the flip-flop that drives it, so that its
# wire does not load the functional net of that flip-flop.
proc distance {from to} {
  lassign [center $from] from_x from_y
  lassign [center $to] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

proc hop_buffer {inst net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [find_master $::env(SCAN_HOP_BUFFER)] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [center $inst] x y
  place_near $buffer $x $y
  return $out
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $design, written by flow/stitch.tcl. Chain k runs from scan_in\[k\] to scan_out\[k\]."
puts $chain_file "chain\tposition\tinstance\tcell\tclock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  set previous ""
  foreach inst $order($chain) {
    set scan_data [$inst findITerm SCD]
    if {$previous ne "" && [distance $previous $inst] > [dbu $::env(SCAN_HOP_LIMIT)]} {
      set net [hop_buffer $previous $net "scan_hop_${chain}_$position"]
    }
    $scan_data connect $net
    set net [output_net [$inst findITerm Q] "scan_${chain}_$position"]
    set previous $inst
    set clock [expr {$position < $pclk_count($chain) ? "pclk" : "clk"}]
    puts $chain_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
    incr position

    # The latch holds the last pclk bit through the high phase of pclk, so the
    # first clk flip-flop takes it safely whatever the skew between the trees.
    if {$position == $pclk_count($chain)} {
      set lockup [odb::dbInst_create $block [find_master $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$chain"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      set tie [make_tie "scan_lockup_${chain}_tie" 1 [list [$lockup findITerm RESET_B]]]
      lassign [center $inst] x y
      place_near $lockup $x $y
      place_near $tie $x $y
      set net [output_net [$lockup findITerm Q] "scan_lockup_${chain}_q"]
      puts $chain_file "$chain\t$position\tscan_lockup_$chain\t$::env(SCAN_LOCKUP_CELL)\tpclk"
      incr position
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old != "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set out_name "scan_out\[$chain\]"
  if {[$block findNet $out_name] != "NULL"} {
    set out_name "scan_out_$chain"
  }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [find_master $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  lassign [center $inst] x y
  place_near $buffer $x $y
}
close $chain_file

puts "scan chains: $chains, [llength $pclk_flops] pclk and [llength [dict get $flops clk]] clk flip-flops"
puts "spare cells: $spare_count"

# SUPPLIES
# Chain buffers, lockup latches and spares are new since the grid was built,
# so their supply pins are joined here.
global_connect

save_stage stitch
