set design $::env(DESIGN)
set_thread_count $::env(FILL_THREADS)
set out $::env(FILL_OUT)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Total, ground and coupling capacitance of a SPEF in pF
proc spef_capacitance {spef} {
  set total 0.0
  set ground 0.0
  set coupling 0.0
  set nets 0
  set in_caps 0
  set source [open $spef]
  while {[gets $source line] >= 0} {
    set fields [split [string trim $line]]
    switch -glob -- [lindex $fields 0] {
      *C_UNIT {
        if {[lrange $fields 1 2] ne {1 PF}} {
          error "$spef: capacitance unit [lrange $fields 1 2], expected 1 PF"
        }
      }
      *D_NET {
        set total [expr {$total + [lindex $fields 2]}]
        incr nets
      }
      *CAP {
        set in_caps 1
      }
      *RES - *END {
        set in_caps 0
      }
      default {
        if {!$in_caps || $line eq ""} {
          continue
        }
        switch [llength $fields] {
          3 { set ground [expr {$ground + [lindex $fields 2]}] }
          4 { set coupling [expr {$coupling + [lindex $fields 3]}] }
          default { error "$spef: unparsed capacitance line: $line" }
        }
      }
    }
  }
  close $source
  if {$nets == 0} {
    error "$spef: no net"
  }
  return [list $nets $total $ground $coupling]
}

switch $::env(FILL_STEP) {
  fill {
    read_def $::env(FILL_DEF)
    set block [ord::get_db_block]

    # WITHOUT FILL
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef [file join $out before.spef]

    # FILL
    density_fill -rules $::env(FILL_RULES)
    set die [$block getDieArea]
    set die_area [expr {wide([$die dx]) * [$die dy]}]
    set area {}
    set count {}
    set listing [open [file join $out fill_shapes.txt] w]
    puts $listing "units [$block getDbUnitsPerMicron]"
    foreach fill [$block getFills] {
      set box [$fill getRect]
      set layer [[$fill getTechLayer] getName]
      dict incr area $layer [expr {wide([$box dx]) * [$box dy]}]
      dict incr count $layer
      puts $listing "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    close $listing
    set summary [open [file join $out fill_area.rpt] w]
    foreach layer $::env(FILL_LAYERS) {
      if {![dict exists $area $layer]} {
        error "density_fill placed no shape on $layer"
      }
      puts $summary [format "%s shapes %d fill_percent %.2f" $layer [dict get $count $layer] \
        [expr {100.0 * [dict get $area $layer] / $die_area}]]
    }
    close $summary

    # FILL AS GROUND WIRES
    # The extractor skips fill objects, so every shape is copied onto a
    # special net of ground type, which it does see. Grounded fill is
    # taken as the worse case against the floating fill of a chip.
    # FILL_AS_WIRES=0 leaves the copy out, to show the check below failing.
    if {$::env(FILL_AS_WIRES)} {
      set net [odb::dbNet_create $block fill_ground]
      $net setSpecial
      $net setSigType GROUND
      set wire [odb::dbSWire_create $net ROUTED]
      foreach fill [$block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
      }
    }

    # WITH FILL
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef [file join $out after.spef]

    # CAPACITANCE
    set report [open [file join $out capacitance.rpt] w]
    foreach state {before after} {
      lassign [spef_capacitance [file join $out $state.spef]] nets total ground coupling
      dict set totals $state $total
      puts $report [format "%s nets %d total_pf %.3f ground_pf %.3f coupling_pf %.3f" \
        $state $nets $total $ground $coupling]
    }
    set rise [expr {100.0 * ([dict get $totals after] / [dict get $totals before] - 1.0)}]
    puts $report [format "fill adds %.2f%% to the total capacitance" $rise]
    close $report
    puts [exec cat [file join $out capacitance.rpt]]
    if {[dict get $totals after] <= [dict get $totals before]} {
      puts "fill-trial: FAIL the extraction does not see the fill"
      exit 1
    }
  }

  timing {
    set corner $::env(FILL_CORNER)
    set mode $::env(FILL_MODE)
    set state $::env(FILL_STATE)
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty $lib
    }
    read_def $::env(FILL_DEF)
    read_spef [file join $out $state.spef]

    # The port budgets count from the mean clock arrival of the built tree.
    set ::clock_tree_built 1
    foreach sdc $::env([string toupper $mode]_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    set name ${state}_${mode}_${corner}
    set summary [open [file join $out $name.rpt] w]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%s %s %s %s_wns_ns %.3f" $state $mode $corner $check [sta::worst_slack -$side]]
      puts $summary [format "%s %s %s %s_tns_ns %.3f" $state $mode $corner $check [sta::total_negative_slack -$side]]
      puts $summary [format "%s %s %s %s_violators %d" $state $mode $corner $check [sta::endpoint_violation_count $side]]
    }
    report_checks -path_delay max -group_path_count 3 -digits 3 > [file join $out ${name}_setup.paths]
    report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $out ${name}_hold.paths]

    # RECURRENCE
    # Only the functional mode at the slow corner bounds the gain registers.
    if {$mode eq "func" && $corner eq [lindex $::env(FILL_CORNERS) 0]} {
      set registers {}
      foreach cell [all_registers -cells] {
        if {[string match $::env(RECURRENCE_ENDPOINTS) [get_full_name $cell]]} {
          lappend registers $cell
        }
      }
      if {[llength $registers] != $::env(RECURRENCE_REGISTERS)} {
        error "[llength $registers] registers match $::env(RECURRENCE_ENDPOINTS), expected $::env(RECURRENCE_REGISTERS)"
      }
      set endpoints [get_pins -of_objects $registers -filter "direction == input && name == D"]
      set worst ""
      foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "no constrained path to [get_full_name $pin]"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $summary [format "%s %s %s recurrence_slack_ns %.3f" $state $mode $corner $worst]
      report_checks -path_delay max -to $endpoints -digits 3 > [file join $out ${name}_recurrence.paths]
    }
    close $summary
    puts [exec cat [file join $out $name.rpt]]
  }

  default {
    error "unknown FILL_STEP $::env(FILL_STEP)"
  }
}
