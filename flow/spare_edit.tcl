source [file join [file dirname [info script]] backend.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(SPARE_START)
set block [ord::get_db_block]
set folder [file join $::env(ECO_OUT) edit]
file mkdir $folder

proc find_named {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL" || $found eq ""} {
    set found [$::block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

# CONNECTIONS
# Every pin that the plan names leaves its net, tie nets included, and
# joins its new one. Both nets are then routed again.
set touched {}
set created 0
set channel [open $::env(SPARE_EDITS) r]
while {[gets $channel line] >= 0} {
  lassign $line kind inst_name pin net_name
  if {$kind ne "connect" || $net_name eq ""} {
    error "unparsed edit: $line"
  }
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no pin $pin on $inst_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_named Net $net_name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
close $channel

# DRIVERS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] > 0} {
    error "net $name has $drivers drivers"
  }
}

# WIRES
# Only the touched nets lose their wires; a net left with one pin keeps none.
set removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set listing [open [file join $folder touched.txt] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
write_def [file join $folder $design.def]
puts "spare edit: [dict size $touched] nets touched, $created created, $removed wires removed"
