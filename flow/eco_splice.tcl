# SPLICE
# The routed DEF of the scratch session, with the wiring of each held clock
# net taken back from the DEF before routing. Both are written by the same
# router, so a net is the run of lines from its "- name" line to the next.
proc def_net_blocks {file names} {
  set blocks {}
  set channel [open $file r]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s+- (\S+)} $line -> found] || [string match "END NETS*" $line]} {
      if {$name ne ""} {
        dict set blocks $name $text
      }
      set name ""
      if {[string match "END NETS*" $line]} {
        break
      }
      set plain [string map {\\ {}} $found]
      if {[dict exists $names $plain]} {
        set name $plain
        set text {}
      }
    }
    if {$name ne ""} {
      lappend text $line
    }
  }
  close $channel
  return $blocks
}

proc splice_def {routed edited held_file out} {
  set names {}
  set channel [open $held_file r]
  foreach name [split [string trim [read $channel]] \n] {
    dict set names [string map {\\ {}} $name] 1
  }
  close $channel
  set original [def_net_blocks $edited $names]
  if {[dict size $original] != [dict size $names]} {
    error "[dict size $original] of [dict size $names] held nets found in $edited"
  }

  set input [open $routed r]
  set output [open $out w]
  set inside 0
  set skipping 0
  set restored 0
  while {[gets $input line] >= 0} {
    if {[string match "NETS *" $line]} {
      set inside 1
    } elseif {$inside && [string match "END NETS*" $line]} {
      set inside 0
      set skipping 0
    } elseif {$inside && [regexp {^\s+- (\S+)} $line -> found]} {
      set plain [string map {\\ {}} $found]
      set skipping [dict exists $original $plain]
      if {$skipping} {
        puts $output [join [dict get $original $plain] \n]
        incr restored
      }
    }
    if {!$skipping} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$restored != [dict size $names]} {
    error "$restored of [dict size $names] held nets restored in $out"
  }
  return $restored
}
