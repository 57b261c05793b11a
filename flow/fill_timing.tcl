set_thread_count $::env(FILL_TIMING_THREADS)
set out $::env(FILL_TIMING_OUT)
set name $::env(FILL_TIMING_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

switch $::env(FILL_TIMING_STEP) {
  extract {
    read_def $::env(FILL_TIMING_DEF)
    set block [ord::get_db_block]

    # LAYOUT SUMMARY
    # Both DEFs are counted alike, so that fill drawn on another layout is
    # caught before its cost is taken.
    set fill_net [$block findNet fill_ground]
    set fill_boxes 0
    if {$fill_net ne "NULL"} {
      foreach wire [$fill_net getSWires] {
        incr fill_boxes [llength [$wire getWires]]
      }
    }
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
      }
    }
    set placement 0
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      incr placement [expr {$x + $y}]
    }
    set summary [open [file join $out $name.layout] w]
    puts $summary "fill_ground_boxes $fill_boxes"
    puts $summary "fill_objects [llength [$block getFills]]"
    puts $summary "instances [llength [$block getInsts]]"
    puts $summary "signal_nets $signal_nets"
    puts $summary "placement_sum $placement"
    close $summary

    # EXTRACTION
    # Sign-off extracts one raw process corner with the cut resistances of
    # the technology LEF, which read_lef has set. The log lists them.
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance]"
      }
    }
    if {$::env(FILL_TIMING_SCALE) eq "signoff"} {
      define_process_corner -ext_model_index 0 X
    }
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef [file join $out $name.spef]
  }

  timing {
    set mode $::env(FILL_TIMING_MODE)
    set spef $::env(FILL_TIMING_SPEF)
    suppress_message STA 1212
    foreach lib $::env(FILL_TIMING_LIBS) {
      read_liberty $lib
    }
    read_def $::env(FILL_TIMING_DEF)
    read_spef $spef

    # CONSTRAINTS
    # The port budgets measure the built tree, so the parasitics are read
    # ahead of the SDC. They are read again after it, because the first
    # arrival query fixes each net's reduced model.
    set ::clock_tree_built 1
    set here [pwd]
    cd $::env(FILL_TIMING_ROOT)
    source $::env(FILL_TIMING_SDC)
    cd $here
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $spef

    # SLACK BY CHECK
    set groups {
      setup setup "latch setup" setup "output setup" output_setup recovery recovery
      hold hold "latch hold" hold "output hold" output_hold removal removal
    }
    set results [open [file join $out $name.tsv.new] w]
    foreach side {max min} {
      set worst {}
      foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set role [$path check_role]
        if {![dict exists $groups $role]} {
          error "unknown check $role at [get_full_name [$path pin]]"
        }
        set key [list [dict get $groups $role] [get_full_name [$path pin]]]
        set slack [expr {[$path slack] * 1e9}]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
      set summed {}
      dict for {key slack} $worst {
        set group [lindex $key 0]
        dict incr summed "$group count"
        if {![dict exists $summed "$group wns"] || $slack < [dict get $summed "$group wns"]} {
          dict set summed "$group wns" $slack
        }
        if {![dict exists $summed "$group tns"]} {
          dict set summed "$group tns" 0.0
        }
        if {$slack < 0} {
          dict set summed "$group tns" [expr {[dict get $summed "$group tns"] + $slack}]
        }
      }
      set checks [expr {$side eq "max" ? {setup output_setup recovery} : {hold output_hold removal}}]
      foreach group $checks {
        if {![dict exists $summed "$group count"]} {
          error "no $group endpoint in $mode"
        }
        foreach figure {wns tns} {
          puts $results [format "%s_%s\t%.6f" $group $figure [dict get $summed "$group $figure"]]
        }
        puts $results [format "%s_endpoints\t%d" $group [dict get $summed "$group count"]]
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts $results [format "%s_slack\t%.6f" $check [expr {[sta::worst_slack_cmd $side] * 1e9}]]
      report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > [file join $out ${name}_$check.rpt]
    }

    # RECURRENCE
    if {$mode eq "func"} {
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
      if {[llength $endpoints] != $::env(RECURRENCE_REGISTERS)} {
        error "[llength $endpoints] D pins on the recurrence registers, expected $::env(RECURRENCE_REGISTERS)"
      }
      set worst {}
      foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "no constrained path to [get_full_name $pin]"
        }
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      puts $results [format "recurrence_slack\t%.6f" $worst]
      report_checks -path_delay max -to $endpoints -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > [file join $out ${name}_recurrence.rpt]
    }
    close $results
    file rename -force [file join $out $name.tsv.new] [file join $out $name.tsv]
  }

  default {
    error "unknown FILL_TIMING_STEP $::env(FILL_TIMING_STEP)"
  }
}
