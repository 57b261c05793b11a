source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_splice.tcl]

# SPLICE
set folder [file join $::env(ECO_OUT) final]
file mkdir $folder
set spliced [file join $folder spliced.def]
set restored [splice_def [file join $::env(ECO_OUT) route $design.def] [file join $::env(ECO_OUT) edit $design.def] \
  [file join $::env(ECO_OUT) route held.txt] $spliced]
puts "clock nets restored: $restored"

# DESIGN
define_corners {*}$::env(ROUTE_CORNERS)
foreach corner $::env(ROUTE_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $spliced
read_built_constraints
check_placement -verbose
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]

# OUTPUTS
# Database, DEF and netlist are written before extraction.
write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
write_verilog [file join $folder $design.v]

# TIMING
read_extracted [file join $folder $design.spef]
report_corners $folder eco
report_clock_skew -digits 3 > [file join $folder skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $folder limits.rpt]
set summary [open [file join $folder timing.rpt] a]
puts $summary "eco all antenna_nets $antennas"
puts $summary "eco all clock_nets_restored $restored"

# The shift constraints replace the functional ones, so they come last.
read_shift_constraints
foreach corner $::env(ROUTE_CORNERS) {
  foreach {check side} {setup max hold min} {
    puts $summary [format "shift %s %s_wns_ns %.3f" $corner $check [sta::worst_slack -$side -scene $corner]]
  }
  report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 \
    > [file join $folder shift_hold_$corner.rpt]
}
close $summary
puts [exec cat [file join $folder timing.rpt]]
