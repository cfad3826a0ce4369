set view $::env(VIEW)
set start [clock seconds]

switch $view {
  lef {
    read_db $::env(VIEW_INPUT)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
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
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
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
