# LOOKUPS
# Objects are found by name pattern or by connection only, so the edits run
# unchanged on a rebuilt base.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets whose wiring must go, and nets made here
set ::eco_touched {}
set ::eco_new_cells {}
proc touch {net} {
  if {$net != "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net != "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc new_cell {cell name x y} {
  set master [find_master $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

# CLOCK WIRES
# The route holds the clock wires fixed, so a cell under a clock wire on
# Metal1 or Metal2 can find no access to its pins. A spare there is passed
# over, and a new cell there is moved. The shapes are kept in 20 um bins.
proc index_clock_wires {} {
  set ::clock_bins {}
  set bin [dbu 20.0]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] == "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set column [expr {[$shape xMin] / $bin}]} {$column <= [$shape xMax] / $bin} {incr column} {
        for {set row [expr {[$shape yMin] / $bin}]} {$row <= [$shape yMax] / $bin} {incr row} {
          dict lappend ::clock_bins $column,$row $rect
        }
      }
    }
  }
}

proc under_clock_wire {inst} {
  if {![info exists ::clock_bins]} {
    return 0
  }
  set bin [dbu 20.0]
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
      if {![dict exists $::clock_bins $column,$row]} {
        continue
      }
      foreach rect [dict get $::clock_bins $column,$row] {
        lassign $rect x1 y1 x2 y2
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
          return 1
        }
      }
    }
  }
  return 0
}

# MAPPED NETLIST
# A flat netlist from synthesis: a list of gates, each {name cell {pin net ..}}.
proc read_mapped {file} {
  set channel [open $file r]
  set gates {}
  set name ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(sg13g2_\w+)\s+(\S+)\s*\($} $line -> cell gate]} {
      set name [plain_name $gate]
      set pins {}
    } elseif {$name ne "" && [regexp {^\s*\.(\w+)\(\s*(\S+)\s*\),?$} $line -> pin net]} {
      lappend pins $pin [plain_name $net]
    } elseif {$name ne "" && [regexp {^\s*\);} $line]} {
      lappend gates [list $name $cell $pins]
      set name ""
    } elseif {[regexp {^\s*assign\s} $line]} {
      error "$file: assign statements are not mapped: $line"
    }
  }
  close $channel
  if {[llength $gates] == 0} {
    error "$file: no gates"
  }
  return $gates
}

proc output_pin {cell} {
  foreach mterm [[find_master $cell] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "$cell has no output"
}

# ECO_NO_SPARES leaves every spare out, for the trial of a group laid out
# where the step needs its gates.
proc free_spares {group} {
  set spares {}
  if {[info exists ::env(ECO_NO_SPARES)]} {
    return $spares
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_${group}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set busy 1
      }
    }
    if {!$busy && ![under_clock_wire $inst]} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  return $spares
}

# The nearest candidate within ECO_SPARE_REACH of the place, or none. A
# spare farther off costs more delay than a new cell where it is needed.
proc nearest {candidates x y} {
  set best ""
  set reach [dbu $::env(ECO_SPARE_REACH)]
  foreach inst $candidates {
    lassign [inst_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# Wire length of a net and the weighed length of the nets of some gates,
# from the variables of place_mapped, with the gates in moved at new places.
proc net_length {net moved} {
  upvar anchor anchor pins_of pins_of position position
  set points {}
  if {[dict exists $anchor $net]} {
    lappend points [dict get $anchor $net]
  }
  foreach other [dict get $pins_of $net] {
    if {[dict exists $moved $other]} {
      lappend points [dict get $moved $other]
    } else {
      lappend points [dict get $position $other]
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc gates_cost {names moved} {
  upvar anchor anchor pins_of pins_of position position weight weight gate_nets gate_nets
  set nets {}
  foreach name $names {
    foreach net [dict get $gate_nets $name] {
      dict set nets $net 1
    }
  }
  set cost 0
  foreach net [dict keys $nets] {
    set cost [expr {$cost + [dict get $weight $net] * [net_length $net $moved]}]
  }
  return $cost
}

# PLACING A MAPPED BLOCK
# ports: dict of port net name to db net (inputs) or to a list of load iterms
# (outputs). Gate positions are relaxed toward the pins they connect, with
# the ports fixed, and each gate then takes the nearest free spare of its
# type in the group. A gate that finds none in reach is added as a new cell.
proc place_mapped {gates prefix group inputs outputs} {
  set spares [free_spares $group]

  # anchors of the port nets
  set anchor {}
  dict for {port net} $inputs {
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set anchor $port [inst_center $driver]
    }
  }
  dict for {port loads} $outputs {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set anchor $port [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }

  # start every gate at the middle of the spare group
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {cell insts} $spares {
    foreach inst $insts {
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    dict for {port xy} $anchor {
      lassign $xy x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set position {}
  set pins_of {}
  foreach gate $gates {
    lassign $gate name cell pins
    dict set position $name $middle
    foreach {pin net} $pins {
      dict lappend pins_of $net $name
    }
  }

  # relaxation
  for {set round 0} {$round < 40} {incr round} {
    foreach gate $gates {
      lassign $gate name cell pins
      set xs {}
      set ys {}
      foreach {pin net} $pins {
        if {[dict exists $anchor $net]} {
          lassign [dict get $anchor $net] x y
          lappend xs $x
          lappend ys $y
        }
        foreach other [dict get $pins_of $net] {
          if {$other ne $name} {
            lassign [dict get $position $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }

  # nets of the block
  set nets $inputs
  foreach gate $gates {
    lassign $gate name cell pins
    foreach {pin net} $pins {
      if {![dict exists $nets $net]} {
        dict set nets $net [new_net "${prefix}${net}"]
      }
    }
  }
  dict for {port loads} $outputs {
    foreach iterm $loads {
      move_pin $iterm [dict get $nets $port]
    }
  }

  # Gates on the longest paths choose first, by their depth from the inputs
  # plus their height to the outputs.
  set driver_of {}
  foreach gate $gates {
    lassign $gate name cell pins
    dict set driver_of [dict get $pins [output_pin $cell]] $name
  }
  set depth {}
  set height {}
  foreach gate $gates {
    dict set depth [lindex $gate 0] 0
    dict set height [lindex $gate 0] 0
  }
  for {set round 0} {$round < [llength $gates]} {incr round} {
    set changed 0
    foreach gate $gates {
      lassign $gate name cell pins
      set output [output_pin $cell]
      foreach {pin net} $pins {
        if {$pin eq $output || ![dict exists $driver_of $net]} {
          continue
        }
        set source [dict get $driver_of $net]
        if {[dict get $depth $name] < [dict get $depth $source] + 1} {
          dict set depth $name [expr {[dict get $depth $source] + 1}]
          set changed 1
        }
        if {[dict get $height $source] < [dict get $height $name] + 1} {
          dict set height $source [expr {[dict get $height $name] + 1}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  set order {}
  foreach gate $gates {
    set name [lindex $gate 0]
    lappend order [list [expr {[dict get $depth $name] + [dict get $height $name]}] $gate]
  }
  set used 0
  set added 0
  set placed {}
  foreach item [lsort -integer -decreasing -index 0 $order] {
    lassign [lindex $item 1] name cell pins
    lassign [dict get $position $name] x y
    set choice ""
    if {[dict exists $spares $cell]} {
      set choice [nearest [dict get $spares $cell] $x $y]
    }
    if {$choice ne ""} {
      set type [[$choice getMaster] getName]
      dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $choice]
      incr used
    } else {
      set choice [new_cell $cell "${prefix}${name}" $x $y]
      incr added
    }
    dict set placed $name $choice
    dict set position $name [inst_center $choice]
  }

  # SWAPS
  # Nearest-first leaves long hops where a type is scarce. Each gate on a
  # spare tries every free spare and every other gate's spare of the same
  # cell, and takes the one that shortens the wires of its nets most, each
  # net weighed by the longest path through it.
  set weight {}
  foreach gate $gates {
    set name [lindex $gate 0]
    set level [expr {[dict get $depth $name] + [dict get $height $name] + 1}]
    foreach {pin net} [lindex $gate 2] {
      if {![dict exists $weight $net] || [dict get $weight $net] < $level} {
        dict set weight $net $level
      }
    }
  }
  set gate_nets {}
  foreach gate $gates {
    dict set gate_nets [lindex $gate 0] [lsort -unique [dict values [lindex $gate 2]]]
  }
  set swaps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    foreach item [lsort -integer -decreasing -index 0 $order] {
      set name [lindex $item 1 0]
      set inst [dict get $placed $name]
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      set type [[$inst getMaster] getName]
      set best_gain 0
      set best ""
      set here [dict get $position $name]
      set before [gates_cost [list $name] {}]
      if {[dict exists $spares $type]} {
        foreach free [dict get $spares $type] {
          set gain [expr {$before - [gates_cost [list $name] [dict create $name [inst_center $free]]]}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list free $free]
          }
        }
      }
      dict for {other other_inst} $placed {
        if {$other eq $name || [[$other_inst getMaster] getName] ne $type} {
          continue
        }
        set pair [list $name $other]
        set gain [expr {[gates_cost $pair {}] - [gates_cost $pair \
          [dict create $name [dict get $position $other] $other $here]]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list gate $other]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best kind target
      if {$kind eq "free"} {
        dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $target]
        dict lappend spares $type $inst
        dict set placed $name $target
        dict set position $name [inst_center $target]
      } else {
        dict set placed $name [dict get $placed $target]
        dict set placed $target $inst
        dict set position $name [dict get $position $target]
        dict set position $target $here
      }
      incr swaps
      set improved 1
    }
    if {!$improved} {
      break
    }
  }

  # CONNECTIONS
  foreach gate $gates {
    lassign $gate name cell pins
    set choice [dict get $placed $name]
    $choice setDoNotTouch 0
    foreach {pin net_name} $pins {
      set net [dict get $nets $net_name]
      set iterm [$choice findITerm $pin]
      set tie_net [$iterm getNet]
      if {$tie_net != "NULL"} {
        touch $tie_net
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
      }
      $iterm connect $net
    }
  }
  puts [format "%s: %d gates, %d on spares of group %d (%d swaps), %d new cells" \
    $prefix [llength $gates] $used $group $swaps $added]
  return [dict create nets $nets used $used added $added]
}

# ENABLE BRANCHES
# A buffer every ECO_BUFFER_SPACING along the straight line from the source
# to the target. Returns the net at the target.
proc enable_branch {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set spacing [dbu $::env(ECO_BUFFER_SPACING)]
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($spacing))))}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {round($x0 + ($x1 - $x0) * $k / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $k / double($count))}]
    set buffer [new_cell $::env(ECO_BUFFER) "${name}_buffer_$k" $x $y]
    [$buffer findITerm A] connect $net
    touch $net
    set net [new_net "${name}_$k"]
    [$buffer findITerm X] connect $net
  }
  return $net
}

# SCAN CHAIN
# The flip-flop joins the shortest chain after its nearest clk flip-flop
# there, so the chains stay balanced to one. The chain file is written anew
# with the flip-flop in its place.
proc stitch_flop {flop base_file eco_file} {
  set block [ord::get_db_block]
  set channel [open $base_file r]
  set header {}
  set rows {}
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {[string match #* $line] || [string match chain\t* $line]} {
      lappend header $line
    } else {
      lappend rows [split $line \t]
    }
  }
  close $channel
  set lengths {}
  foreach row $rows {
    lassign $row chain position name cell clock
    if {$cell ne $::env(SCAN_LOCKUP_CELL)} {
      dict incr lengths $chain
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  lassign [inst_center $flop] x y
  set best ""
  set last {}
  foreach row $rows {
    dict set last [lindex $row 0] [lindex $row 1]
  }
  set index -1
  foreach row $rows {
    incr index
    lassign $row chain position name cell clock
    if {[dict get $lengths $chain] != $shortest || $clock ne "clk" || $cell eq $::env(SCAN_LOCKUP_CELL)
        || $position == [dict get $last $chain]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "chain $chain position $position: no instance $name"
    }
    lassign [inst_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $position $index]
    }
  }
  lassign $best distance chain position index
  set next_name [lindex $rows [expr {$index + 1}] 2]
  set next [$block findInst $next_name]
  set scan_net [pin_net $next SCD]
  [$flop findITerm SCD] connect $scan_net
  touch $scan_net
  move_pin [$next findITerm SCD] [pin_net $flop Q]

  set output [open $eco_file w]
  puts $output [join [linsert $header end-1 \
    "# [$flop getName] added after chain $chain, position $position by flow/eco.tcl."] \n]
  set shift 0
  foreach row $rows {
    lassign $row row_chain row_position name cell clock
    if {$row_chain == $chain} {
      lset row 1 [expr {$row_position + $shift}]
    }
    puts $output [join $row \t]
    if {$row_chain == $chain && $row_position == $position} {
      puts $output [join [list $chain [expr {$position + 1}] [$flop getName] [[$flop getMaster] getName] clk] \t]
      set shift 1
    }
  }
  close $output
  puts [format "scan: [$flop getName] joins chain %d after position %d (%s), %.1f um away" \
    $chain $position [lindex $rows $index 2] [microns $distance]]
}

# THE LEAKAGE STEP
# Registers by name: the CTRL flip-flops of the register file, and the
# bridge's write data, address, state and read hold. The new flip-flop takes
# its clock, reset and scan enable from the first CTRL flip-flop.
proc leakage_edits {step_i step_q readback groups} {
  set block [ord::get_db_block]
  set ctrl [find_one {u_regs.act_en\[0\]*}]
  set clock_net [pin_net $ctrl CLK]
  if {[input_loads $clock_net] >= $::env(ECO_MAX_FANOUT)} {
    error "the clock leaf [$clock_net getName] of [$ctrl getName] has no room"
  }
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [inst_center [$iterm getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap xy $sinks {lindex $xy 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap xy $sinks {lindex $xy 1}]] / [llength $sinks]}]
  set flop [new_cell [[$ctrl getMaster] getName] {u_regs.leakage_enable$_DFF_PP0_} $x $y]
  foreach pin {CLK RESET_B SCE} {
    set net [pin_net $ctrl $pin]
    if {[input_loads $net] >= $::env(ECO_MAX_FANOUT)} {
      error "[$net getName] at [$ctrl getName]/$pin has no room"
    }
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set wdata [pin_net [find_one {u_bridge.hold_wdata\[8\]*}] Q]
  [$flop findITerm D] connect $wdata
  touch $wdata
  set enable [new_net u_regs.leakage_enable]
  [$flop findITerm Q] connect $enable
  stitch_flop $flop $::env(SCAN_CHAIN_FILE) $::env(ECO_CHAIN_FILE)

  # read-back of CTRL[8] into the bridge's read hold
  set inputs [dict create enable $enable]
  for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs "addr\[$bit\]" [pin_net [find_one "u_bridge.hold_addr\\\[$bit\\\]*"] Q]
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    dict set inputs "state\[$bit\]" [pin_net [find_one "u_bridge.clk_state\\\[$bit\\\]*"] Q]
    dict set inputs "count\[$bit\]" [pin_net [find_one "u_bridge.busy_count\\\[$bit\\\]*"] Q]
  }
  set hold [find_one {u_bridge.read_hold\[8\]*}]
  dict set inputs read_in [pin_net $hold D]
  place_mapped [read_mapped $readback] u_regs.u_leakage_readback. -1 $inputs \
    [dict create read_out [list [$hold findITerm D]]]

  # one step for each component of each listed accumulator
  set group 0
  foreach pattern $::env(SPARE_NEAR) {
    if {[lsearch -exact $groups $group] < 0} {
      incr group
      continue
    }
    set registers {}
    foreach inst [$block getInsts] {
      set name [plain_name [$inst getName]]
      if {[string match $pattern $name] && [string match $::env(RECURRENCE_ENDPOINTS) $name]
          && [regexp {write_data\[([0-9]+)\]} $name -> bit] && [[$inst getMaster] isSequential]} {
        dict set registers $bit $inst
      }
    }
    if {[dict size $registers] != 32} {
      error "[dict size $registers] gain register bits match $pattern"
    }
    if {![regexp {^(.*u_acc\.)} [plain_name [[dict get $registers 0] getName]] -> prefix]} {
      error "no accumulator path in [[dict get $registers 0] getName]"
    }
    set sum_x 0
    set sum_y 0
    dict for {bit register} $registers {
      lassign [inst_center $register] sx sy
      incr sum_x $sx
      incr sum_y $sy
    }
    set count [dict size $registers]
    set local [enable_branch $enable [list $x $y] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      "${prefix}leakage_enable"]
    foreach {component netlist offset} [list i $step_i 0 q $step_q 16] {
      set inputs [dict create enable $local]
      set outputs {}
      for {set bit 0} {$bit < 16} {incr bit} {
        set register [dict get $registers [expr {$bit + $offset}]]
        dict set inputs "gain\[$bit\]" [pin_net $register D]
        dict set outputs "leaked\[$bit\]" [list [$register findITerm D]]
      }
      place_mapped [read_mapped $netlist] "${prefix}u_leakage_${component}." $group $inputs $outputs
    }
    incr group
  }
  return $flop
}

# TRIAL PARASITICS
# Untouched nets keep the base's extracted wires. The touched and new nets
# have no routes yet and take the placement estimate. Returns the count of
# nets dropped from the base's SPEF.
proc trial_parasitics {base_spef kept_spef} {
  set touched {}
  foreach net $::eco_touched {
    dict set touched [plain_name [$net getName]] 1
  }
  set input [open $base_spef r]
  set output [open $kept_spef w]
  set names {}
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      dict set names $id [plain_name $name]
    } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> id]} {
      set skip [dict exists $touched [dict get $names $id]]
      incr dropped $skip
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output

  estimate_parasitics -placement
  foreach corner $::env(ROUTE_CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  return $dropped
}

# LEGALIZATION
# Only the given cells move, and a cell that lands under a clock wire is
# blocked there and legalized again. Returns the largest move in DBU.
proc legalize_cells {cells} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set targets [lmap inst $cells {inst_center $inst}]
  detailed_placement

  set blockages {}
  for {set round 0} {$round < 5} {incr round} {
    set shut {}
    foreach inst $cells {
      if {[under_clock_wire $inst]} {
        lappend shut $inst
      }
    }
    if {[llength $shut] == 0} {
      break
    }
    foreach inst $shut {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
  }
  puts "new cells moved from under clock wires in $round rounds"
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }

  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  set moved_most 0
  foreach inst $cells target $targets {
    lassign [inst_center $inst] x y
    set moved_most [expr {max($moved_most, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
  }
  return $moved_most
}

# RECURRENCE CONE
# Input pins on the logic that feeds the gain registers, back to the
# registers that start the recurrence, as a dict of inst/pin names. The nets
# on the way are left in ::recurrence_nets.
proc recurrence_cone {} {
  set ::recurrence_nets {}
  set cone {}
  set queue {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $::env(RECURRENCE_ENDPOINTS) [plain_name [$inst getName]]]} {
      lappend queue [pin_net $inst D]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend ::recurrence_nets $net
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        dict set cone "[plain_name [$driver getName]]/[[$iterm getMTerm] getName]" 1
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cone
}

# LONG WIRES ON THE RECURRENCE
# Some nets of the recurrence run about a millimetre: the learner's delta
# registers sit that far from their accumulator, and the stage-3 read
# registers also feed the bridge's table read-back. For the nets with the
# lowest trial slack, a buffer at the driver takes over the loads outside
# the recurrence if one lies beyond ECO_SPLIT_REACH, and a stronger one
# takes over the recurrence loads if they all lie beyond it. Returns the
# new buffers.
proc split_far_loads {report} {
  set cone [recurrence_cone]
  set reach [dbu $::env(ECO_SPLIT_REACH)]
  set candidates {}
  foreach net $::recurrence_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    lassign [inst_center $inst] x0 y0
    set outside {}
    set inside {}
    set outside_far 0
    set inside_near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lassign [inst_center $load] x y
      set far [expr {abs($x - $x0) + abs($y - $y0) > $reach}]
      if {[dict exists $cone "[plain_name [$load getName]]/[[$iterm getMTerm] getName]"]} {
        lappend inside $iterm
        incr inside_near [expr {!$far}]
      } else {
        lappend outside $iterm
        incr outside_far $far
      }
    }
    set parts {}
    if {[llength $inside] > 0 && $outside_far > 0} {
      lappend parts far $::env(ECO_SPLIT_CELL) $outside
    }
    if {[llength $inside] > 0 && $inside_near == 0} {
      lappend parts drive $::env(ECO_DRIVE_CELL) $inside
    }
    if {[llength $parts] == 0} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack < $::env(ECO_SPLIT_SLACK)} {
      lappend candidates [list $slack $net $inst $parts]
    }
  }

  set buffers {}
  foreach item [lsort -real -index 0 $candidates] {
    lassign $item slack net inst parts
    if {[llength $buffers] + [llength $parts] / 3 > $::env(ECO_SPLIT_MAX)} {
      break
    }
    set name [plain_name [$net getName]]
    regsub {\$.*$} [plain_name [$inst getName]] {} stem
    regsub -all {\[([0-9]+)\]} $stem {_\1} stem
    regsub -all {[^A-Za-z0-9_.]} $stem _ stem
    lassign [inst_center $inst] x y
    foreach {kind cell loads} $parts {
      set buffer [new_cell $cell "${stem}_${kind}_buffer" $x $y]
      [$buffer findITerm A] connect $net
      touch $net
      set branch [new_net "${stem}_$kind"]
      [$buffer findITerm X] connect $branch
      foreach iterm $loads {
        move_pin $iterm $branch
      }
      lappend buffers $buffer
      puts $report [format "split %s %s %s slack_ns %.3f loads %d" $name [plain_name [$inst getName]] $kind $slack [llength $loads]]
    }
  }
  puts $report [format "split all candidates %d buffers %d" [llength $candidates] [llength $buffers]]
  return $buffers
}
