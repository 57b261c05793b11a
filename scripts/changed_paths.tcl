# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_def $::env(PATH_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Each pin that takes the change's result, with its worst setup and hold
# slack; the worst paths through it go to a second report.
set report [open $::env(PATH_REPORT) w]
puts $report "pin setup_ns hold_ns"
set paths [open $::env(PATH_PATHS) w]
close $paths
set missing 0
foreach name $::env(PATH_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "changed-paths: FAIL no pin $name"
    incr missing
    continue
  }
  set setup [format %.3f [get_property $pin slack_max]]
  set hold [format %.3f [get_property $pin slack_min]]
  puts $report "$name $setup $hold"
  report_checks -through $pin -path_delay max -digits 3 >> $::env(PATH_PATHS)
}
close $report
puts [exec cat $::env(PATH_REPORT)]
if {$missing} {
  exit 1
}
