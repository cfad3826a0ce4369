set_thread_count $::env(BACKEND_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set top $::env(DESIGN)
set build $::env(BUILD_DIR)

# slow and fast corners; the macros have one typical view, read at both
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}

proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# repair at both corners, hold with a margin for extraction. The functional constraints
# hold scan_en at 0, which would leave its net unbuffered and the shift paths without hold
# repair, so it is free for the electrical and hold repair. Its setup paths stay out, since
# only the shift mode times them, at 100 MHz.
proc repair_stage {setup_margin hold_margin} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]

  # in the shift mode scan_en is timed against pclk too, whose tree is about 150 ps
  # shorter than clk's, so the enable reaches the clk flops early for hold there
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  read_sdc $::env(FUNC_SDC)
}

# clock arrival at a pin at one corner, midway between the early and late arrival
proc clock_arrival {pin corner {clock clk}} {
  sta::redirect_string_begin
  report_arrival $pin -scene $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the flops and macros on a clock; clock gates are not sinks, and a macro
# clock pin that clocks only outputs is not a register's
proc clock_sinks {{clock clk}} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
  return [dict values $sinks]
}

proc is_macro_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# registers on the stream ports' paths
proc port_registers {} {
  set inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
  set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
  set found {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -unique $found]
}

# largest insertion and skew over every sink, macros included, and the port registers
# against the mean arrival of the registers, at each corner
proc report_clock_figures {stage} {
  set sinks [clock_sinks]
  set ports [port_registers]
  foreach corner {SS FF} {
    set largest -1e9
    set smallest 1e9
    set total 0.0
    set registers 0
    set macros 0
    set arrivals [dict create]
    foreach pin $sinks {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      set name [get_full_name $pin]
      dict set arrivals $name $arrival
      if {$arrival > $largest} {
        set largest $arrival
        set latest $name
      }
      if {$arrival < $smallest} {
        set smallest $arrival
        set earliest $name
      }
      if {[is_macro_pin $pin]} {
        incr macros
      } else {
        set total [expr {$total + $arrival}]
        incr registers
      }
    }
    set mean [expr {$total / $registers}]
    set worst 0.0
    set worst_name ""
    foreach register $ports {
      set arrival [dict get $arrivals $register/CLK]
      if {abs($arrival - $mean) >= abs($worst)} {
        set worst [expr {$arrival - $mean}]
        set worst_name $register
      }
    }
    puts [format "clock %s %s: insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps over %d registers and %d macro pins" \
      $stage $corner $largest $latest $smallest $earliest [expr {$largest - $smallest}] $registers $macros]
    puts [format "clock %s %s: register mean %.1f ps, %d port registers, worst offset %+.1f ps at %s" \
      $stage $corner $mean [llength $ports] $worst $worst_name]
  }
  report_clock_slew $stage
}

# worst slew at the clock sinks and at the tree's own inputs, at the worse corner, with
# the pins over the limit
proc report_clock_slew {stage} {
  set sinks [dict create]
  foreach pin [clock_sinks] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach group {sinks tree} {
    dict set worst $group [list 0.0 ""]
    dict set counts $group 0
  }
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set name [get_full_name $pin]
      set group [expr {[dict exists $sinks $name] ? "sinks" : "tree"}]
      set slew [get_property $pin slew_max]
      dict incr counts $group
      if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
        lappend over [format "%s %.1f" $name $slew]
      }
      if {$slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew $name]
      }
    }
  }
  foreach group {sinks tree} {
    lassign [dict get $worst $group] slew name
    puts [format "clock %s: %s slew %.1f ps at %s over %d pins" $stage $group $slew $name [dict get $counts $group]]
  }
  puts "clock $stage: [llength $over] clock pins over $::env(CLOCK_SLEW_LIMIT) ps: [lrange $over 0 19]"
}

proc report_slack_figures {stage} {
  foreach {corner side label} {SS max setup FF min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "timing %s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $label $worst $total]
  }
}
