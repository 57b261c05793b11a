# ARGUMENTS
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir/reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set_thread_count 4

# CELLS
# Scan flip-flops and lockup latches are placed by the layout flow, and delay cells are left to hold repair.
set_dont_use -quiet {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_IOPad*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# The RTL check follows registers by name, so none may be merged, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Each unit keeps its own cells for the counts by unit, and logic is still optimised across the borders.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# An instantiated gate whose enable turns out constant would otherwise be removed, and the RTL check expects every one.
set clock_gates [get_cells -quiet -hierarchical u_cell]
puts "keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SETUP MARGIN
# A level may ask synthesis for setup slack past its clock on every register, for what layout and fill take later.
if {[info exists ::env(SYNTH_SETUP_MARGIN)] && $::env(SYNTH_SETUP_MARGIN) > 0} {
    puts "setup margin of $::env(SYNTH_SETUP_MARGIN) ns on every register"
    set_path_margin $::env(SYNTH_SETUP_MARGIN) -setup -to [all_registers -data_pins]
}

# RECURRENCE MARGIN
# Each accumulator's gain register must keep 2.5 ns of setup slack for the leakage step of the ECO. Synthesis asks for 3.0 ns on it alone, which leaves 0.5 ns for the wires and skew that layout adds. The speed grade has the step in its RTL and keeps only the 0.5 ns.
set recurrence_margin 3.0
if {[info exists ::env(RECURRENCE_MARGIN)]} {
    set recurrence_margin $::env(RECURRENCE_MARGIN)
}
proc gain_registers {} {
    set found {}
    foreach cell [get_cells -quiet -hierarchical *write_data*] {
        if {[regexp {^(.*[/.]u_acc[/.])?write_data\[} [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set gain_registers [gain_registers]
puts "recurrence margin on [llength $gain_registers] gain register bits"
if {[llength $gain_registers] && $recurrence_margin > 0} {
    set_path_margin $recurrence_margin -setup -to $gain_registers
}

# SYNTHESIS
synthesize -effort high -provable -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.raw.v

# REPORTS
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/timing.txt
report_check_types > $out_dir/reports/drv.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_self_check > $out_dir/reports/self_check.txt
if {[llength $gain_registers]} {
    report_checks -from [all_registers] -to [gain_registers] -path_count 4 > $out_dir/reports/recurrence.txt
}

# INSTANCES
set channel [open $out_dir/$top.raw.v r]
set lines [split [read $channel] \n]
close $channel
set instances {}
set outputs {}
set cell ""
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$cell eq ""} {
        if {[regexp {^  output (?:\[[0-9]+:[0-9]+\] )?(\S+);$} $line -> port]} {
            lappend outputs $port
        } elseif {[regexp {^  (\S+) (\S+) *\($} $line -> cell name]} {
            set first $i
            set pins [dict create]
        }
    } elseif {$line eq "  );"} {
        lappend instances [list $first $i $cell [string trimleft $name \\] $pins]
        set cell ""
    } elseif {[regexp {^ *\.(\w+)\((.*)\),?$} $line -> pin net]} {
        dict set pins $pin [string trim $net]
    }
}

# TIED PINS
# Synthesis drives the tied pins from one tie cell per value, partly through buffers where a constant enters a kept module. Drop those buffers and tie cells, and give every group of up to eight tied pins a tie cell of its own, as the kit's fan-out limit asks.
set constant [dict create]
set dropped [dict create]
foreach instance $instances {
    lassign $instance first last cell name pins
    if {$cell eq "sg13g2_tiehi"} {
        dict set constant [dict get $pins L_HI] 1
        dict set dropped $first $last
    } elseif {$cell eq "sg13g2_tielo"} {
        dict set constant [dict get $pins L_LO] 0
        dict set dropped $first $last
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach instance $instances {
        lassign $instance first last cell name pins
        if {[dict exists $dropped $first]} continue
        if {[string match sg13g2_buf_* $cell] && [dict exists $constant [dict get $pins A]]} {
            dict set constant [dict get $pins X] [dict get $constant [dict get $pins A]]
        } elseif {[string match sg13g2_inv_* $cell] && [dict exists $constant [dict get $pins A]]} {
            dict set constant [dict get $pins Y] [expr {1 - [dict get $constant [dict get $pins A]]}]
        } else {
            continue
        }
        dict set dropped $first $last
        set changed 1
    }
}

set max_tie_fanout 8
set tie_uses [dict create]
set tie_nets [dict create]
set new_wires {}
set new_cells {}
set output {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[dict exists $dropped $i]} {
        set i [dict get $dropped $i]
        continue
    }
    set line [lindex $lines $i]
    if {[regexp {^ *\.\w+\(} $line]} {
        set tokens [regexp -all -indices -inline {\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?} $line]
        foreach token [lreverse $tokens] {
            lassign $token start end
            set net [string trim [string range $line $start $end]]
            if {[string index $line $start-1] eq "." || ![dict exists $constant $net]} continue
            set value [dict get $constant $net]
            set count [expr {[dict exists $tie_uses $net] ? [dict get $tie_uses $net] : 0}]
            dict set tie_uses $net [expr {$count + 1}]
            if {$count % $max_tie_fanout == 0} {
                set kind [expr {$value ? "hi" : "lo"}]
                set tie "tie_${kind}_[expr {[llength $new_cells] / 3}]"
                set driven [expr {$count == 0 ? $net : "${tie}_net"}]
                if {$count > 0} {
                    lappend new_wires "  wire $driven;"
                }
                if {[string index $driven 0] eq "\\"} {
                    append driven " "
                }
                lappend new_cells "  sg13g2_tie$kind $tie (" "    .L_[string toupper $kind]($driven)" "  );"
                dict set tie_nets $net $driven
            }
            if {$count > 0} {
                set replacement [dict get $tie_nets $net]
                if {[string index $line $end] eq " "} {
                    append replacement " "
                }
                set line [string replace $line $start $end $replacement]
            }
        }
    }
    lappend output $line
}

# Constant outputs of the top have no load inside and still need their tie cell.
dict for {net value} $constant {
    if {![dict exists $tie_uses $net] && [regsub {\[[0-9]+\]$} $net {}] in $outputs} {
        set kind [expr {$value ? "hi" : "lo"}]
        lappend new_cells "  sg13g2_tie$kind tie_${kind}_[expr {[llength $new_cells] / 3}] (" "    .L_[string toupper $kind]($net)" "  );"
    }
}

set last_declaration [lindex [lsearch -all -regexp $output {^  (wire|input|output) }] end]
set end [lsearch -exact $output endmodule]
if {$last_declaration eq "" || $end < 0} {
    error "unexpected layout of $top.raw.v"
}
set output [concat [lrange $output 0 $last_declaration] $new_wires [lrange $output $last_declaration+1 $end-1] $new_cells [lrange $output $end end]]
set channel [open $out_dir/$top.v w]
puts -nonewline $channel [join $output \n]
close $channel

# COUNTS
# Logic cells are every standard cell but buffers and tie cells, so flip-flops and clock gates count too.
set kinds [dict create]
foreach instance $instances {
    lassign $instance first last cell name pins
    if {![dict exists $dropped $first]} {
        lappend kinds $cell $name
    }
}
for {set i 0} {$i < [llength $new_cells]} {incr i 3} {
    regexp {^  (\S+) (\S+) \($} [lindex $new_cells $i] -> cell name
    lappend kinds $cell $name
}
set units [dict create]
set totals [dict create logic 0 flops 0 buffers 0 gates 0 ties 0 macros 0 area 0.0]
set areas [dict create]
foreach {cell name} $kinds {
    set unit ""
    foreach level [lrange [split $name .] 0 end-1] {
        if {![string match u_* $level]} break
        lappend unit $level
    }
    set unit [join [lrange $unit 0 [expr {[string match u_band* [lindex $unit 0]] ? 1 : 0}]] .]
    if {$unit eq ""} {
        set unit (top)
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create logic 0 flops 0 buffers 0 gates 0 ties 0 macros 0 area 0.0]
    }
    switch -glob -- $cell {
        RM_IHPSG13_* {set counted {macros}}
        sg13g2_tie* {set counted {ties}}
        sg13g2_buf_* {set counted {buffers}}
        sg13g2_df* - sg13g2_sdf* {set counted {logic flops}}
        sg13g2_slgcp_1 {set counted {logic gates}}
        default {set counted {logic}}
    }
    foreach kind $counted {
        dict set units $unit $kind [expr {[dict get $units $unit $kind] + 1}]
        dict set totals $kind [expr {[dict get $totals $kind] + 1}]
    }
    if {![string match RM_IHPSG13_* $cell]} {
        if {![dict exists $areas $cell]} {
            dict set areas $cell [get_property [get_lib_cells $cell] area]
        }
        set area [dict get $areas $cell]
        dict set units $unit area [expr {[dict get $units $unit area] + $area}]
        dict set totals area [expr {[dict get $totals area] + $area}]
    }
}
set columns {logic flops buffers gates ties macros}
set channel [open $out_dir/reports/units.txt w]
puts $channel [format "%-22s %7s %7s %7s %6s %6s %6s %11s" unit {*}$columns area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-22s %7d %7d %7d %6d %6d %6d %11.1f" $unit {*}[lmap kind [concat $columns area] {dict get $units $unit $kind}]]
}
puts $channel [format "%-22s %7d %7d %7d %6d %6d %6d %11.1f" total {*}[lmap kind [concat $columns area] {dict get $totals $kind}]]
close $channel

set channel [open $out_dir/reports/summary.txt w]
puts $channel "top $top"
puts $channel "logic_cells [dict get $totals logic]"
puts $channel "flip_flops [dict get $totals flops]"
puts $channel "clock_gates [dict get $totals gates]"
puts $channel "buffers [dict get $totals buffers]"
puts $channel "tie_cells [dict get $totals ties]"
puts $channel "macros [dict get $totals macros]"
puts $channel "cell_area_um2 [format %.1f [dict get $totals area]]"
puts $channel "report_slack_ns [format %.3f [worst_slack -max]]"
close $channel
