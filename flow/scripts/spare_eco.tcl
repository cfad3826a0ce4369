source flow/scripts/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage $::env(SPARE_ECO_INPUT)
set block [ord::get_db_block]

# metal-only change with the spare cells (doc/spec.rst, Spare cells): the change file
# connects spare inputs to existing nets, spare outputs to new nets, and named input pins
# of base cells to those new nets. No cell is added, removed, moved or resized, and the
# stage fails if one would be. Every net that the change touches is routed again, on M5
# and below, so that the masks above M5 stay as they are; a tapped net that the base
# routed above M5 stops the stage.
set top_layer [expr {[info exists ::env(SPARE_TOP_LAYER)] ? $::env(SPARE_TOP_LAYER) : "M5"}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

proc cell_record {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend rows "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  return [lsort $rows]
}
set cells_before [cell_record]

# layers of a net's wire, routing and cut layers
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      continue
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

# highest routing level that a net's wire uses
proc net_top_level {net} {
  set level 0
  foreach name [net_layers $net] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# worst setup slack at SS and hold slack at FF through a net's driver
proc net_slack {net} {
  set name [$net getName]
  set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    return "no driver"
  }
  set setup [get_property [lindex $pins 0] slack_max]
  set hold [get_property [lindex $pins 0] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    return "setup $setup, hold $hold"
  }
  return [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

# routed length of a net: the sum of its wire's segments, point to point along each path
proc net_length_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] == 2} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last [lrange $point 0 1]
    }
  }
  return [expr {$length / 1000.0}]
}

# the change file's commands. A first pass only records the nets that the change will
# touch, so that their layers and slack are printed before the edit.
set ::spare_dry 1
set ::touched {}
set ::tapped {}
set ::new_nets {}
set ::rewired {}
set ::used {}

proc find_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "spare_eco: no net $net_name"
  }
  return $net
}

proc find_inst {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $inst_name"
  }
  return $inst
}

proc net_of {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "spare_eco: $inst_name/$pin has no net"
  }
  return [$net getName]
}

proc spare_group_tie {inst_name level} {
  if {![regexp {^(spare_g\d+)_} $inst_name -> group]} {
    error "spare_eco: $inst_name is not a spare cell"
  }
  return "${group}_$level"
}

# move an input pin of an instance from its net to another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "spare_eco: [$inst getName]/$pin is not an input pin"
  }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lappend ::touched $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::touched $net
  return [expr {$old eq "NULL" ? "open" : [$old getName]}]
}

# a spare input from its tie to an existing net
proc spare_connect {inst_name pin net_name} {
  if {![string match spare_g* $inst_name]} {
    error "spare_eco: $inst_name is not a spare cell"
  }
  set inst [find_inst $inst_name]
  lappend ::used $inst_name
  if {$::spare_dry} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && ![string match eco_* $net_name] && ![string match spare_g* $net_name]} {
      lappend ::tapped $net
    }
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
    puts "spare_eco: $inst_name/$pin stays on $net_name"
    return
  }
  set old [move_pin $inst $pin [find_net $net_name]]
  puts "spare_eco: $inst_name/$pin from $old to $net_name"
}

# a spare input to its own group's tie, high or low
proc spare_tie {inst_name pin level} {
  spare_connect $inst_name $pin [spare_group_tie $inst_name $level]
}

# a spare output drives a new net
proc spare_drive {inst_name pin net_name} {
  if {![string match spare_g* $inst_name]} {
    error "spare_eco: $inst_name is not a spare cell"
  }
  if {![string match eco_* $net_name]} {
    error "spare_eco: a new net's name starts with eco_: $net_name"
  }
  set inst [find_inst $inst_name]
  lappend ::used $inst_name
  if {$::spare_dry} {
    return
  }
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    error "spare_eco: net $net_name exists already"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "spare_eco: $inst_name/$pin is not an output pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "spare_eco: $inst_name/$pin drives [[$iterm getNet] getName] already"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched $net
  lappend ::new_nets $net
  puts "spare_eco: $inst_name/$pin drives $net_name"
}

# a named input pin of a base cell from its net to a net of the change
proc base_rewire {inst_name pin net_name} {
  if {[string match spare_g* $inst_name]} {
    error "spare_eco: $inst_name is a spare cell, use spare_connect"
  }
  set inst [find_inst $inst_name]
  if {$::spare_dry} {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend ::tapped $old
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && ![string match eco_* $net_name]} {
      lappend ::tapped $net
    }
    return
  }
  set old [move_pin $inst $pin [find_net $net_name]]
  lappend ::rewired "$inst_name/$pin"
  puts "spare_eco: base $inst_name/$pin from $old to $net_name"
}

# a spare flip-flop into a scan chain ahead of a host flip-flop: the spare takes the
# host's clock, scan enable and scan input, and the host's scan input takes the spare's
# output. The spare flip-flop then shares the host's clock leaf. A scan enable net may be
# named instead of the host's, where the host's drives the fanout limit already.
proc spare_scan {inst_name host_name out_net {enable ""}} {
  set clock [net_of $host_name CLK]
  if {$enable eq ""} {
    set enable [net_of $host_name SE]
  }
  set scan_in [net_of $host_name SI]
  spare_connect $inst_name CLK $clock
  spare_connect $inst_name SE $enable
  spare_connect $inst_name SI $scan_in
  if {!$::spare_dry} {
    if {[[find_inst $inst_name] findITerm QN] eq "NULL" || [[[find_inst $inst_name] findITerm QN] getNet] eq "NULL"} {
      error "spare_eco: $inst_name drives no net yet; spare_drive its QN before spare_scan"
    }
  }
  base_rewire $host_name SI $out_net
  if {!$::spare_dry} {
    puts "spare_eco: scan $inst_name between $scan_in and $host_name/SI, clock $clock"
  }
}

# pass 1: the nets that the change taps, their layers and slack in the base
source $::env(SPARE_CHANGE)
set ::tapped [lsort -unique $::tapped]
# the base's parasitics lie beside its database unless SPARE_BASE_SPEF names them
set base_spef [expr {[info exists ::env(SPARE_BASE_SPEF)] ? $::env(SPARE_BASE_SPEF) : "[file rootname $::env(SPARE_ECO_INPUT)].spef"}]
if {![file exists $base_spef]} {
  error "spare_eco: the base's parasitics $base_spef are missing"
}
foreach corner {SS FF} {
  read_spef -corner $corner $base_spef
}
set over 0
foreach net $::tapped {
  set level [net_top_level $net]
  puts [format "spare_eco: before %s layers {%s} %s" [$net getName] [join [net_layers $net] " "] [net_slack $net]]
  if {$level > $top_level} {
    puts "spare_eco: FAIL [$net getName] is routed above $top_layer in the base"
    incr over
  }
}
if {$over > 0} {
  error "spare_eco: $over tapped nets are routed above $top_layer"
}

# pass 2: the edit. Global routing of the touched nets stays on the capped layers.
set ::spare_dry 0
set ::touched {}
set ::used {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -start_incremental
source $::env(SPARE_CHANGE)
if {[cell_record] ne $cells_before} {
  error "spare_eco: the change added, removed, moved or resized cells"
}

# the edited netlist alone, for a quick look before routing
if {[info exists ::env(SPARE_EDIT_ONLY)]} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $build/edit.v
  puts "spare_eco: edit only, netlist in $build/edit.v"
  exit 0
}

# the touched nets are routed again, the rest keep their wires
set ::touched [lsort -unique $::touched]
foreach net $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_spare_eco.rpt
puts "spare_eco: [llength $::touched] nets routed again: [lmap net $::touched {$net getName}]"
# the router reads every net's guide, so it takes the base's layer range again; the
# touched nets' guides lie on the capped layers, and the check below holds their wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
detailed_route -output_drc $build/spare_eco_drc.rpt -verbose 1

set report [open $build/spare_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "spare_eco: $markers router markers"
if {$markers > 0} {
  error "spare_eco: the router left $markers markers, see $build/spare_eco_drc.rpt"
}
if {[cell_record] ne $cells_before} {
  error "spare_eco: routing added, removed, moved or resized cells"
}
set over 0
foreach net $::touched {
  if {[net_top_level $net] > $top_level} {
    puts "spare_eco: FAIL [$net getName] is routed above $top_layer"
    incr over
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "spare_eco: FAIL [$net getName] has no wire"
    incr over
  }
}
if {$over > 0} {
  error "spare_eco: $over touched nets are above $top_layer or unrouted"
}
puts "stage spare_eco: [expr {[clock seconds] - $start}] s"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $build/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
report_slack_figures spare_eco

# the record: spare cells used, each with the nets it takes and drives, the touched nets'
# layers and slack after the change, and the new nets' lengths
foreach inst_name [lsort -unique $::used] {
  set inst [find_inst $inst_name]
  set ins {}
  set outs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set text "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isOutputSignal]} {
      lappend outs $text
    } else {
      lappend ins $text
    }
  }
  lassign [$inst getLocation] x y
  puts [format "spare_eco: used %s %s at (%.2f %.2f) takes %s drives %s" $inst_name \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $ins " "] [join $outs " "]]
}
foreach net $::touched {
  puts [format "spare_eco: after %s layers {%s} %s" [$net getName] [join [net_layers $net] " "] [net_slack $net]]
}
foreach net $::new_nets {
  puts [format "spare_eco: new net %s %.1f um" [$net getName] [net_length_um $net]]
}
foreach pin $::rewired {
  puts "spare_eco: rewired base pin $pin"
}
