proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_read: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "views_read: FAIL $path is missing or empty"
    exit 1
  }
  return $path
}

set part [setting VIEWS_READ]
set views [setting VIEWS_DIR]
set design [setting DESIGN]

switch $part {
  timing {
    set corner [setting VIEWS_CORNER]
    set libraries [setting VIEWS_LIBS]
    set report [require [setting VIEWS_SIGNOFF_REPORT]]
    set tolerance [setting VIEWS_TOLERANCE_PS]
    foreach file [concat $libraries [list $views/$design.v $views/$design.spef $views/${design}_func.sdc]] {
      require $file
    }

    # kit liberty, netlist, parasitics and constraints, nothing else
    suppress_msg 1212
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
    read_sdc $views/${design}_func.sdc
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    if {$corner eq "SS"} {
      set side max
      set check setup
    } else {
      set side min
      set check hold
    }
    report_checks -path_delay $side -format full_clock_expanded -digits 2
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]

    # the sign-off's figure for the same mode and corner, in ns
    set key ${check}_slack_func_${corner}_ns
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> signoff_ns]} {
      puts "views_read: FAIL $key not in $report"
      exit 1
    }
    set signoff [expr {$signoff_ns * 1000.0}]
    set difference [expr {$slack - $signoff}]
    puts [format "views_read: %s worst %s slack %.3f ps from the views, %.3f ps at sign-off (%s), difference %+.3f ps" \
      $corner $check $slack $signoff $report $difference]
    if {abs($difference) > $tolerance} {
      puts [format "views_read: FAIL %s %s slack differs from sign-off by %+.2f ps, more than %s ps" \
        $corner $check $difference $tolerance]
      exit 1
    }
    puts "views_read: PASS $corner $check"
  }

  abstract {
    set tech [require [setting TECH_LEF]]
    set lef [require $views/$design.lef]
    read_lef $tech
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      puts "views_read: FAIL no macro $design in $lef"
      exit 1
    }

    # signal pins, bit by bit, and bus widths, from the abstract
    set pins(lef) [dict create]
    set supplies {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        continue
      }
      dict set pins(lef) [$term getName] [string tolower [$term getIoType]]
    }

    # and from each timing model
    set models {}
    set failures 0
    foreach corner {SS FF} {
      set name ${design}_$corner
      set path [require $views/$name.lib]
      read_liberty $path
      set cell [[sta::find_liberty $name] find_liberty_cell $design]
      if {$cell eq "NULL"} {
        puts "views_read: FAIL no cell $design in $path"
        exit 1
      }
      # write_timing_model gives the supplies as inputs without arcs
      set timed {}
      foreach arcs [$cell timing_arc_sets] {
        foreach port [list [$arcs from] [$arcs to]] {
          if {$port ne "NULL"} {
            dict set timed [$port bus_name] 1
          }
        }
      }
      set pins($name) [dict create]
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {[$port bus_name] in $supplies} {
          if {$direction ni {input power ground} || [dict exists $timed [$port bus_name]]} {
            puts "views_read: FAIL supply [$port bus_name] is a timed $direction pin of $name.lib"
            incr failures
          }
          continue
        }
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            dict set pins($name) [[$members next] bus_name] $direction
          }
          $members finish
        } else {
          dict set pins($name) [$port bus_name] $direction
        }
      }
      $ports finish
      lappend models $name
    }

    proc widths {bits} {
      set widths [dict create]
      dict for {bit direction} $bits {
        if {[regexp {^(.*)\[\d+\]$} $bit -> bus]} {
          dict incr widths $bus
        }
      }
      return $widths
    }

    set width(lef) [widths $pins(lef)]
    foreach name $models {
      set width($name) [widths $pins($name)]
      dict for {bit direction} $pins($name) {
        if {![dict exists $pins(lef) $bit]} {
          puts "views_read: FAIL $bit of $name.lib is not a pin of $design.lef"
          incr failures
        } elseif {[dict get $pins(lef) $bit] ne $direction} {
          puts "views_read: FAIL $bit is [dict get $pins(lef) $bit] in $design.lef, $direction in $name.lib"
          incr failures
        }
      }
      dict for {bit direction} $pins(lef) {
        if {![dict exists $pins($name) $bit]} {
          puts "views_read: FAIL $bit of $design.lef is not a pin of $name.lib"
          incr failures
        }
      }
      dict for {bus count} $width($name) {
        if {![dict exists $width(lef) $bus] || [dict get $width(lef) $bus] != $count} {
          puts "views_read: FAIL bus $bus is $count bits in $name.lib, [expr {[dict exists $width(lef) $bus] ? [dict get $width(lef) $bus] : 0}] in $design.lef"
          incr failures
        }
      }
    }
    puts [format "views_read: %d signal pins in %d buses and %d single pins, supplies %s, %s.lef against %s" \
      [dict size $pins(lef)] [dict size $width(lef)] \
      [expr {[dict size $pins(lef)] - [tcl::mathop::+ 0 {*}[dict values $width(lef)]]}] \
      [join $supplies { and }] $design [join $models { and }]]
    if {$failures} {
      puts "views_read: FAIL $failures pin mismatches"
      exit 1
    }
    puts "views_read: PASS abstract"
  }

  default {
    puts "views_read: FAIL unknown part $part"
    exit 1
  }
}
