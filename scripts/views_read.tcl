set ::check_name views_read
source [file join [file dirname [info script]] setting.tcl]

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

    # obstructions and pins on every routing layer up to the straps, against the outline
    set failures 0
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set macro_width [$master getWidth]
    set macro_height [$master getHeight]
    set shapes [dict create]
    foreach box [$master getObstructions] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$master getMTerms] {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    proc open_areas {rects width height} {
      set xs [list 0 $width]
      set ys [list 0 $height]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs [expr {min(max($x0, 0), $width)}] [expr {min(max($x1, 0), $width)}]
        lappend ys [expr {min(max($y0, 0), $height)}] [expr {min(max($y1, 0), $height)}]
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]

      # cells of the grid that the rectangles cover
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set i0 [lsearch -exact -sorted -integer $xs [expr {min(max($x0, 0), $width)}]]
        set i1 [lsearch -exact -sorted -integer $xs [expr {min(max($x1, 0), $width)}]]
        set j0 [lsearch -exact -sorted -integer $ys [expr {min(max($y0, 0), $height)}]]
        set j1 [lsearch -exact -sorted -integer $ys [expr {min(max($y1, 0), $height)}]]
        for {set j $j0} {$j < $j1} {incr j} {
          for {set i $i0} {$i < $i1} {incr i} {
            set covered($i,$j) 1
          }
        }
      }

      # open runs row by row, joined into rectangles where rows repeat them
      set areas {}
      set active [dict create]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set runs {}
        set start ""
        for {set i 0} {$i < [llength $xs]} {incr i} {
          set open [expr {$i < [llength $xs] - 1 && ![info exists covered($i,$j)]}]
          if {$open && $start eq ""} {
            set start [lindex $xs $i]
          } elseif {!$open && $start ne ""} {
            lappend runs [list $start [lindex $xs $i]]
            set start ""
          }
        }
        set next [dict create]
        foreach run $runs {
          dict set next $run [expr {[dict exists $active $run] ? [dict get $active $run] : [lindex $ys $j]}]
        }
        dict for {run bottom} $active {
          if {![dict exists $next $run]} {
            lappend areas [list [lindex $run 0] $bottom [lindex $run 1] [lindex $ys $j]]
          }
        }
        set active $next
      }
      dict for {run bottom} $active {
        lappend areas [list [lindex $run 0] $bottom [lindex $run 1] $height]
      }
      return $areas
    }

    set top [[[ord::get_db_tech] findLayer [setting SUPPLY_PIN_LAYER]] getRoutingLevel]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top} {
        continue
      }
      set layer [$layer getName]
      lappend layers $layer
      set rects [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
      set areas [open_areas $rects $macro_width $macro_height]
      foreach area [lrange $areas 0 3] {
        lassign $area x0 y0 x1 y1
        set edges {}
        if {$x1 - $x0 >= $y1 - $y0} {
          if {$y0 == 0} {lappend edges south}
          if {$y1 == $macro_height} {lappend edges north}
        } else {
          if {$x0 == 0} {lappend edges west}
          if {$x1 == $macro_width} {lappend edges east}
        }
        set place [expr {[llength $edges] ? "along the [join $edges { and }] edge" : "inside the outline"}]
        puts [format "views_read: FAIL %s open from (%g, %g) to (%g, %g) um, %g by %g um %s" $layer \
          [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}] \
          [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}] $place]
      }
      if {[llength $areas] > 4} {
        puts "views_read: FAIL $layer open in [expr {[llength $areas] - 4}] more areas"
      }
      incr failures [llength $areas]
    }
    puts [format "views_read: %s to %s checked for cover over the outline of %g by %g um" \
      [lindex $layers 0] [lindex $layers end] [expr {$macro_width / $unit}] [expr {$macro_height / $unit}]]

    # signal pins, bit by bit, and bus widths, from the abstract
    set pins(lef) [dict create]
    set supplies [dict create]
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [string tolower [$term getSigType]]
        continue
      }
      dict set pins(lef) [$term getName] [string tolower [$term getIoType]]
    }

    # and from each timing model
    set models {}
    foreach corner {SS FF} {
      set name ${design}_$corner
      set path [require $views/$name.lib]
      read_liberty $path
      set cell [[sta::find_liberty $name] find_liberty_cell $design]
      if {$cell eq "NULL"} {
        puts "views_read: FAIL no cell $design in $path"
        exit 1
      }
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
        if {[dict exists $supplies [$port bus_name]]} {
          set use [dict get $supplies [$port bus_name]]
          if {$direction ne $use} {
            puts "views_read: FAIL supply [$port bus_name] of $name.lib has direction $direction, not $use"
            incr failures
          }
          if {[dict exists $timed [$port bus_name]]} {
            puts "views_read: FAIL supply [$port bus_name] has timing arcs in $name.lib"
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

      # pg_pin types and voltages, against the kit's voltage_map of the corner
      set kit [require [setting VIEWS_KIT_LIB_$corner]]
      set stream [open $kit]
      if {[file extension $kit] eq ".gz"} {
        zlib push gunzip $stream
      }
      set kit_voltages [dict create]
      while {[gets $stream line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)} $line -> voltage value]} {
          dict set kit_voltages $voltage $value
        }
      }
      close $stream
      set stream [open $path]
      set text [read $stream]
      close $stream
      set voltages [dict create]
      foreach {line voltage value} [regexp -all -inline -line {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)} $text] {
        dict set voltages $voltage $value
      }
      set pg_pins [dict create]
      foreach {group pin body} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}} $text] {
        set pg_type ""
        set voltage ""
        regexp {pg_type\s*:\s*"?(\w+)"?} $body -> pg_type
        regexp {voltage_name\s*:\s*"?(\w+)"?} $body -> voltage
        dict set pg_pins $pin [list $pg_type $voltage]
      }
      dict for {voltage value} $voltages {
        if {![dict exists $kit_voltages $voltage]} {
          puts "views_read: FAIL voltage_map $voltage of $name.lib is not in [file tail $kit]"
          incr failures
        } elseif {$value != [dict get $kit_voltages $voltage]} {
          puts "views_read: FAIL voltage_map $voltage is $value V in $name.lib,\
            [dict get $kit_voltages $voltage] V in [file tail $kit]"
          incr failures
        }
      }
      set figures {}
      dict for {supply use} $supplies {
        if {[regexp "(^|\\n)\\s*pin\\s*\\(\\s*\"?$supply\"?\\s*\\)" $text]} {
          puts "views_read: FAIL $supply is a signal pin of $name.lib"
          incr failures
        }
        if {![dict exists $pg_pins $supply]} {
          puts "views_read: FAIL no pg_pin $supply in $name.lib"
          incr failures
          continue
        }
        lassign [dict get $pg_pins $supply] pg_type voltage
        if {$pg_type ne "primary_$use"} {
          puts "views_read: FAIL pg_pin $supply of $name.lib is '$pg_type', not primary_$use"
          incr failures
        }
        if {![dict exists $voltages $voltage]} {
          puts "views_read: FAIL no voltage_map '$voltage' for pg_pin $supply in $name.lib"
          incr failures
        } else {
          lappend figures "$supply [dict get $voltages $voltage] V"
        }
      }
      if {[llength $figures]} {
        puts "views_read: $name.lib supplies as pg_pin: [join $figures {, }], as [file tail $kit] maps them"
      }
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
      [join [dict keys $supplies] { and }] $design [join $models { and }]]
    if {$failures} {
      puts "views_read: FAIL $failures faults in the abstract and timing models"
      exit 1
    }
    puts "views_read: PASS abstract"
  }

  default {
    puts "views_read: FAIL unknown part $part"
    exit 1
  }
}
