set view $::env(VIEW)
set start [clock seconds]

proc first_line {path line} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts $stream $line
  puts -nonewline $stream $text
  close $stream
}
if {[info exists ::env(VIEW_INPUT)]} {
  set origin "make views (flow/scripts/views.tcl) from [file tail $::env(VIEW_INPUT)]"
}

switch $view {
  lef {
    read_db $::env(VIEW_INPUT)

    # write_abstract_lef obstructs the extent of the block's shapes, which ends short of
    # the north edge, where no pin is. A die-sized obstruction on every layer up to the
    # straps, made in this session alone, widens that extent to the outline.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top [[[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      }
    }

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
    first_line $::env(VIEW_OUTPUT) "# written by $origin"
  }

  spef {
    read_db $::env(VIEW_INPUT)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEW_OUTPUT)

    # a database without routing gives no spef and no error
    if {![file exists $::env(VIEW_OUTPUT)]} {
      error "nothing extracted from $::env(VIEW_INPUT)"
    }
  }

  liberty {
    # one corner a session, since with both loaded the fast model gets the slow
    # clock-to-output delays
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    set corner $::env(VIEW_CORNER)
    set libraries {}
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
      lappend libraries [string map [list _SS_ _${corner}_] $lib]
      read_liberty [lindex $libraries end]
    }
    read_db $::env(VIEW_INPUT)
    set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
    read_sdc $::env(FUNC_SDC)

    # scan_en is freed, so that the model keeps its arcs for the shift mode at the top
    unset_case_analysis [get_ports scan_en]

    # the model would count the clock ports' driving cell into every arc, where at the top
    # the chip's own clock buffers drive these pins. A null cell drives them ideally instead.
    # write_sdc crashes on a null driving cell, so this session writes no constraints.
    foreach port [get_ports {clk pclk}] {
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::env(VIEW_PARASITICS) ne ""} {
      read_spef $::env(VIEW_PARASITICS)
    } else {
      # clock wires at M5, as the clock tree stage estimates them
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_OUTPUT)

    # write_timing_model gives the supplies as signal inputs. They are rewritten as pg_pin,
    # on the voltages that the kit's cell libraries of this corner map.
    set voltages [dict create]
    foreach lib $libraries {
      set stream [open $lib]
      if {[file extension $lib] eq ".gz"} {
        zlib push gunzip $stream
      }
      while {[gets $stream line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)} $line -> name value]} {
          if {[dict exists $voltages $name] && [dict get $voltages $name] != $value} {
            error "$lib maps $name to $value V, another library to [dict get $voltages $name] V"
          }
          dict set voltages $name $value
        }
      }
      close $stream
    }

    set power {}
    set ground {}
    foreach net [[ord::get_db_block] getNets] {
      switch [$net getSigType] {
        POWER {lappend power [$net getName]}
        GROUND {lappend ground [$net getName]}
      }
    }
    if {[llength $power] != 1 || [llength $ground] != 1} {
      error "expected one power and one ground net, found '$power' and '$ground'"
    }

    set stream [open $::env(VIEW_OUTPUT)]
    set text [read $stream]
    close $stream
    set maps ""
    set pg_pins ""
    foreach {name type} [list $power primary_power $ground primary_ground] {
      if {![dict exists $voltages $name]} {
        error "no voltage_map $name in the $corner libraries"
      }
      set pattern [string map [list NAME $name] {\n *pin\("NAME"\) \{[^{}]*\}}]
      if {![regsub $pattern $text "" text]} {
        error "$::env(VIEW_OUTPUT): no untimed pin $name to replace"
      }
      append maps "  voltage_map ($name, [dict get $voltages $name]);\n"
      append pg_pins "    pg_pin ($name) {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
    }
    if {![regsub {\n *nom_voltage *:[^\n]*\n} $text "&$maps" text]} {
      error "$::env(VIEW_OUTPUT): no nom_voltage"
    }
    if {![regsub {\n *cell *\([^\n]*\{\n} $text "&$pg_pins" text]} {
      error "$::env(VIEW_OUTPUT): no cell"
    }

    # every pin and bus of the cell on the one supply pair
    set lines {}
    set depth 0
    foreach line [split $text \n] {
      lappend lines $line
      if {$depth == 2 && [regexp {^\s*(pin|bus)\(} $line]} {
        lappend lines "      related_power_pin : $power;" "      related_ground_pin : $ground;"
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    set stream [open $::env(VIEW_OUTPUT) w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    first_line $::env(VIEW_OUTPUT) "/* written by $origin, supplies rewritten as pg_pin */"
  }

  sdc {
    # both corners in one session, so that each budget counts from a register that is
    # near the mean arrival at SS and at FF alike
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners SS FF
    foreach corner {SS FF} {
      foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
      }
    }
    read_db $::env(VIEW_INPUT)
    foreach corner {SS FF} {
      read_spef -corner $corner $::env(VIEW_PARASITICS)
    }
    set ::clock_tree_built 1
    set source_sdc $::env(VIEW_SDC)
    read_sdc $source_sdc

    set stream [open $source_sdc]
    set text [read $stream]
    close $stream

    # the sourced script goes, and each budget names its reference register
    if {[regsub -all -line {^source \S*/sdc\.tcl\n} $text {} text] != 1} {
      error "$source_sdc: no sourced script to replace"
    }
    set budgets [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]\n} $text]
    if {![llength $budgets]} {
      error "$source_sdc: no at_mean_arrival"
    }
    set comment "# port budgets from the register nearest the mean clock arrival at SS and FF"
    set references {}
    foreach {line variable clock} $budgets {
      set label ""
      foreach key [array names ::clock_arrival::chosen $clock,*] {
        set label [string range $key [string length $clock,] end]
      }
      if {$label eq ""} {
        error "$source_sdc: no reference register chosen for $clock"
      }
      lassign [::clock_arrival::measure $clock] name pins means
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $label] vertices] 0] rise 1]
      set figures {}
      foreach corner [dict keys $means] {
        lappend figures [format "%s mean %.1f, register %.1f" $corner \
          [sta::time_sta_ui [dict get $means $corner]] \
          [sta::time_sta_ui [dict get $arrivals $clock $corner]]]
      }
      append comment "\n# $clock arrival in ps: [join $figures {; }]"
      set text [string map [list $line "" "\{*\}\$$variable" "-clock $clock -reference_pin \[get_pins \{$label\}\]"] $text]
      lappend references $clock $label
    }

    # the tree is built wherever these constraints are read
    set conditional "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}\n"
    if {[string first $conditional $text] < 0} {
      error "$source_sdc: no conditional set_propagated_clock"
    }
    set text [string map [list $conditional "set_propagated_clock \[all_clocks\]\n"] $text]

    set old_comment "# port budgets from the mean clock arrival at the registers\n\n"
    if {[string first $old_comment $text] < 0} {
      error "$source_sdc: no budget comment to replace"
    }
    set text [string map [list $old_comment "$comment\n"] $text]

    if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} {
      error "$source_sdc: a file is still sourced"
    }
    foreach word {at_mean_arrival mean_clock_arrival clock_tree_built "{*}$"} {
      if {[string first $word $text] >= 0} {
        error "$source_sdc: '$word' left after resolving the budgets"
      }
    }
    set stream [open $::env(VIEW_OUTPUT) w]
    puts $stream "# written by $origin and $source_sdc"
    puts -nonewline $stream $text
    close $stream
    puts "view sdc references: $references"
  }

  check {
    set failures 0
    foreach name $::env(VIEW_NAMES) {
      set path $::env(VIEW_DIR)/$name
      if {![file exists $path] || [file size $path] == 0} {
        puts "views: FAIL $name is missing or empty"
        incr failures
      }
    }

    # the chip has neither the sign-off tool nor this checkout
    foreach name $::env(VIEW_NAMES) {
      set path $::env(VIEW_DIR)/$name
      if {[file extension $name] ne ".sdc" || ![file exists $path]} {
        continue
      }
      set stream [open $path]
      set number 0
      while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
          puts "views: FAIL $name sources a file at line $number"
          incr failures
        }
      }
      close $stream
    }

    # first table value of every delay and constraint arc, by pin, clock and type
    proc model_arcs {path} {
      set arcs [dict create]
      set table ""
      set stream [open $path]
      while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
          set clock ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
        } elseif {[regexp {values\("([^,"]+)} $line -> value]} {
          if {$table in {cell_rise cell_fall rise_constraint fall_constraint}} {
            dict set arcs [list $pin $clock $type $table] $value
          }
          set table ""
        }
      }
      close $stream
      return $arcs
    }

    set design $::env(DESIGN)
    foreach corner {SS FF} {
      set name ${design}_$corner.lib
      set path $::env(VIEW_DIR)/$name
      if {![file exists $path] || [file size $path] == 0} {
        continue
      }
      if {[catch {read_liberty $path} message]} {
        puts "views: FAIL $name does not read: $message"
        incr failures
        continue
      }
      set arcs($corner) [model_arcs $path]

      # largest and smallest clock-to-output and setup, by clock
      foreach {type label} {rising_edge "clock to output" setup_rising setup} {
        foreach clock {clk pclk} {
          set largest ""
          set smallest ""
          dict for {key value} $arcs($corner) {
            lassign $key pin related arc_type
            if {$related ne $clock || $arc_type ne $type} {
              continue
            }
            if {$largest eq "" || $value > $largest} {
              set largest $value
              set largest_pin $pin
            }
            if {$smallest eq "" || $value < $smallest} {
              set smallest $value
              set smallest_pin $pin
            }
          }
          if {$largest eq ""} {
            puts "views: FAIL $name has no $label arc from $clock"
            incr failures
            continue
          }
          puts [format "views: %s %s %s: largest %.1f ps at %s, smallest %.1f ps at %s" \
            $corner $clock $label $largest $largest_pin $smallest $smallest_pin]
        }
      }
    }

    # a session with both corners loaded gives the fast model the slow delays
    if {[info exists arcs(SS)] && [info exists arcs(FF)]} {
      if {$arcs(SS) eq $arcs(FF)} {
        puts "views: FAIL ${design}_FF.lib has the delays of ${design}_SS.lib"
        incr failures
      } else {
        set slower {}
        dict for {key slow} $arcs(SS) {
          if {[lindex $key 2] eq "rising_edge" && [dict exists $arcs(FF) $key] && [dict get $arcs(FF) $key] >= $slow} {
            lappend slower "[lindex $key 0] [lindex $key 3] from [lindex $key 1]\
              [dict get $arcs(FF) $key] ps at FF, $slow ps at SS"
          }
        }
        if {[llength $slower]} {
          puts "views: FAIL [llength $slower] clock to output arcs no faster at FF, first [lindex $slower 0]"
          incr failures
        }
      }
    }

    if {$failures} {
      puts "views: $failures failures in $::env(VIEW_DIR)"
      exit 1
    }
    puts "views: PASS $::env(VIEW_DIR)"
    exit 0
  }

  default {
    error "unknown view $view"
  }
}

puts "view $view $::env(VIEW_OUTPUT): [expr {[clock seconds] - $start}] s"
