set_thread_count $::env(FILL_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(FILL_DEF)

# RECURRENCE REGISTERS
set registers {}
foreach cell [all_registers -cells] {
  if {[string match $::env(RECURRENCE_ENDPOINTS) [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {[llength $registers] != $::env(RECURRENCE_REGISTERS)} {
  puts "fill-keepout: FAIL [llength $registers] registers match $::env(RECURRENCE_ENDPOINTS), expected $::env(RECURRENCE_REGISTERS)"
  exit 1
}
set endpoints [get_pins -of_objects $registers -filter "direction == input && name == D"]
if {[llength $endpoints] != [llength $registers]} {
  puts "fill-keepout: FAIL [llength $endpoints] D pins on [llength $registers] registers"
  exit 1
}

# FAN-IN NETS
# get_fanin follows clock-to-output arcs as well and runs on into the
# launching registers' clock trees, so the walk is done here. It goes back
# through every driver's inputs and stops at registers, macros and ports.
set stops {}
foreach cell [all_registers -cells] {
  dict set stops [get_full_name $cell] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set stops [$inst getName] 1
  }
}
set names {}
set cells {}
set pending $endpoints
while {[llength $pending]} {
  set next {}
  foreach net [get_nets -quiet -of_objects $pending] {
    set name [get_full_name $net]
    if {[dict exists $names $name]} {
      continue
    }
    dict set names $name 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $stops $cell_name] || [dict exists $cells $cell_name]} {
        continue
      }
      dict set cells $cell_name 1
      lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
  }
  set pending $next
}
set names [lsort [dict keys $names]]
if {[llength $names] == 0} {
  puts "fill-keepout: FAIL no net in the fan-in"
  exit 1
}
set listing [open $::env(FILL_KEEPOUT_NETS) w]
puts $listing [join $names \n]
close $listing
puts "fill-keepout: [llength $registers] registers, [llength $names] nets"
