set ::check_name clock_report
source [file join [file dirname [info script]] setting.tcl]

set database [setting CLOCK_DB ""]
set corner [setting CLOCK_CORNER ""]
set libraries [setting CLOCK_LIBS ""]
set sdc [setting FUNC_SDC ""]
set platform [setting PLATFORM_DIR ""]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set port_limit [setting CLOCK_PORT_LIMIT 30]
set slvt_limit [setting CLOCK_SLVT_LIMIT 35]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $database $libraries $sdc $spef] {
  if {![file isfile $file]} {
    puts "clock_report: FAIL $file not found"
    exit 1
  }
}

# one corner in this session
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $corner corner, database $database, constraints $sdc, parasitics $parasitics"
puts "clock_report: liberty [join [lmap library $libraries {file tail $library}] { }]"

set failures {}
set block [ord::get_db_block]
set macro_masters {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macro_masters [[$instance getMaster] getName]
  }
}

# every clock pin that clk reaches: registers, clock gates and macros
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  if {[lsearch -exact [lmap reached [get_property $pin clocks] {get_name $reached}] clk] >= 0} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "clock_report: FAIL no clock pin reached by clk"
  exit 1
}

# a built tree leaves no clock pin on the port net
set port_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set direct_sinks [llength [get_pins -of_objects $port_net -filter "is_clock == 1"]]
if {$direct_sinks > 0} {
  lappend failures "clock tree not built, $direct_sinks clock pins on the clk port net"
}

# insertion and skew over the registers and macros, late rising arrival with derates.
# A clock gate's clock pin is a node of the tree, not a sink, and is only counted.
set arrivals {}
set unreached 0
foreach pin $sinks {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unreached
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {$unreached > 0} {
  lappend failures "$unreached clock pins without a clk arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set kinds [dict create register 0 gate 0 macro 0]
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_masters} {
    dict incr kinds macro
  } elseif {[string match ICG* $master]} {
    dict incr kinds gate
  } else {
    dict incr kinds register
  }
}
puts [format "clock_report: sinks of clk %d (%d register, %d clock gate, %d macro clock pins)" [llength $sinks] \
  [dict get $kinds register] [dict get $kinds gate] [dict get $kinds macro]]
puts [format "clock_report: insertion %.1f ps at %s, limit %s ps" $latest $latest_pin $insertion_limit]
puts [format "clock_report: skew %.1f ps, from %.1f ps at %s, limit %s ps" $skew $earliest $earliest_pin $skew_limit]
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %s ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
}

# mean arrival of the registers
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend registers $pin
  }
}
set total 0.0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "clock_report: FAIL register clock pin [get_full_name $pin] has no clk arrival"
    exit 1
  }
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / max([llength $registers], 1)}]
puts [format "clock_report: mean register arrival %.1f ps over %d registers" $mean [llength $registers]]

# registers of both stream ports
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set port_cells [dict create]
foreach pin [concat [get_fanout -from $stream_inputs -endpoints_only -flat] \
                    [get_fanin -to $stream_outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set port_cells [get_full_name $cell] $cell
  }
}
set port_pins {}
foreach cell [dict values $port_cells] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    lappend port_pins $pin
  }
}
set offsets {}
foreach pin $port_pins {
  lappend offsets [list [expr {[get_property $pin arrival_max_rise] - $mean}] [get_full_name $pin]]
}
set offsets [lsort -real -index 0 $offsets]
if {[llength $offsets] == 0} {
  lappend failures "no stream port register found"
} else {
  lassign [lindex $offsets 0] lowest lowest_pin
  lassign [lindex $offsets end] highest highest_pin
  puts [format "clock_report: stream port registers %d, %+.1f ps at %s to %+.1f ps at %s from the mean, limit %s ps" \
    [llength $offsets] $lowest $lowest_pin $highest $highest_pin $port_limit]
  foreach {offset pin} [list $lowest $lowest_pin $highest $highest_pin] {
    if {abs($offset) > $port_limit} {
      lappend failures [format "stream port register %s %+.1f ps from the mean, over %s ps" $pin $offset $port_limit]
    }
  }
}

# slvt share of standard cells, fill, taps and decaps aside
set cells 0
set slvt 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "clock_report: slvt %.1f%% (%d of %d standard cells), limit %s%%" $share $slvt $cells $slvt_limit]
if {$share > $slvt_limit} {
  lappend failures [format "slvt share %.1f%% over %s%%" $share $slvt_limit]
}

# slew at every input pin of the clk and pclk networks, the tree's own buffer and gate
# inputs as well as the sinks, against the SDC's clock-path limit
# (set_max_transition -clock_path). The networks are traced from the clock ports through
# buffers, inverters and the clock pins of clock gates; a pin that the timer cannot find
# or gives no slew fails the check.
set slew_limit [setting CLOCK_SLEW_LIMIT 60]
set network_pins {}
set traced [dict create]
proc trace_clock {net} {
  if {[dict exists $::traced [$net getName]]} {
    return
  }
  dict set ::traced [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend ::network_pins $iterm
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} $name]} {
      continue
    }
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        trace_clock [$output getNet]
      }
    }
  }
}
foreach port {clk pclk} {
  trace_clock [[$block findBTerm $port] getNet]
}
set worst_slew 0.0
set worst_slew_pin ""
set slew_over {}
set slew_unknown {}
foreach iterm $network_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  set slew [expr {$pin eq "NULL" ? "" : [get_property $pin slew_max]}]
  if {![string is double -strict $slew] || abs($slew) > 1e6} {
    lappend slew_unknown $name
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew > $slew_limit} {
    lappend slew_over [format "%s %.1f" $name $slew]
  }
}
puts [format "clock_report: clock-path slew %.1f ps at %s, worst of %d pins on %d clock nets, limit %s ps" \
  $worst_slew $worst_slew_pin [llength $network_pins] [dict size $traced] $slew_limit]
if {[llength $network_pins] == 0} {
  lappend failures "no pin found on the clock networks"
}
if {[llength $slew_unknown] > 0} {
  lappend failures "[llength $slew_unknown] clock-path pins without a slew: [lrange $slew_unknown 0 9]"
}
if {[llength $slew_over] > 0} {
  lappend failures "clock-path slew over $slew_limit ps at [llength $slew_over] pins: [lrange $slew_over 0 9]"
}

foreach failure $failures {
  puts "clock_report: FAIL $corner $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS $corner"
