read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# RELEASED LAYOUT, DIMMED
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# SPARES USED AND CHANGED NETS
set channel [open $::env(PICTURE_NETS) r]
foreach name [split [string trim [read $channel]] \n] {
  select -type Net -name $name -highlight 0
}
close $channel
set channel [open $::env(PICTURE_CELLS) r]
foreach name [split [string trim [read $channel]] \n] {
  select -type Inst -name $name -highlight 1
}
close $channel
gui::clear_selections
save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
