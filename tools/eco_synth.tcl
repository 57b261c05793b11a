# ARGUMENTS
lassign $argv out_dir top source parameters cell_types max_delay
file mkdir $out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARY
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_thread_count 4

# CELLS
# Only the types that the spare groups hold, so that every gate can land on
# a spare.
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $cell_types} {
    lappend barred $name
  }
}
set_dont_use $barred

# DESIGN
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $source

# The block sits between the gain clamp and the gain register, so it is
# synthesized for delay from its inputs to its outputs.
set sdc [open $out_dir/$top.sdc w]
puts $sdc "set_max_delay $max_delay -from \[all_inputs\] -to \[all_outputs\]"
puts $sdc "set_load 0.005 \[all_outputs\]"
close $sdc
read_sdc $out_dir/$top.sdc

# SYNTHESIS
synthesize -effort high -goal speed -provable
write_netlist -flat $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/timing.txt
