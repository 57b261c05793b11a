# HAND-OFF VIEWS
# Writes the views that chip integration takes from the final layout, one
# step in each session:
#   model   the block as one Liberty cell at HANDOFF_CORNER, from that
#           corner's SPEF with the block's fill
#   layout  the LEF abstract and the routed netlist, with and without supplies
#   sdc     the constraints of HANDOFF_MODE, with every value worked out
# Each corner's model is written in a session of its own, with only that
# corner's libraries loaded, so that no view takes another corner's delays.

source [file join [file dirname [info script]] common.tcl]

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work
set final $::env(HANDOFF_FROM)

set corner [expr {$step eq "model" ? $::env(HANDOFF_CORNER) : [lindex $::env(ROUTE_CORNERS) 0]}]
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db [file join $final $::design.odb]

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1

proc read_mode {mode} {
  set name [string toupper $mode]
  foreach sdc $::env(${name}_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

switch $step {
  model {
    # The inputs' driving cell comes from the slow library, and the model
    # would count its delay into every input arc. The model is written
    # from the functional constraints without it; the chip's own drivers
    # take its place.
    set model_sdc [file join $work model_func.sdc]
    set dropped 0
    set kept [open $model_sdc w]
    foreach sdc $::env(FUNC_SDC) {
      set source [open $sdc]
      foreach line [split [read $source] "\n"] {
        if {[string match "set_driving_cell *" [string trim $line]]} {
          incr dropped
          continue
        }
        puts $kept $line
      }
      close $source
    }
    close $kept
    if {$dropped == 0} {
      error "no set_driving_cell line found in $::env(FUNC_SDC)"
    }
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name ${::design}_$corner -cell_name $::design \
      [file join $out ${::design}_$corner.lib]
  }
  layout {
    write_abstract_lef [file join $out $::design.lef]
    write_verilog [file join $out $::design.v]
    write_verilog -include_pwr_gnd [file join $out ${::design}_pg.v]
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    read_mode $mode
    write_sdc [file join $out ${::design}_$mode.sdc]
  }
  default {
    error "unknown hand-off step $step"
  }
}
