source flow/scripts/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)

# parasitics extracted from the routed wires, both corners from the one rule set
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/eco_before.spef
}
report_slack_figures routed

# pins and places of every signal net, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# nets that the router left with markers are routed again
set marked {}
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marked [string map {\\ {}} $name]
    }
  }
  close $report
}
set marked [lsort -unique $marked]
puts "eco: [llength $marked] nets with router markers: $marked"

global_route -start_incremental

# registers far from their leaf buffer share a buffer placed among them, since a 93 um
# leaf wire took one register's clock slew to 79 ps at TT, over the 60 ps limit. At
# 50 um the buffers also took in the latest registers, and the skew rose by 20 ps.
set reach_um [expr {[info exists ::env(ECO_CLOCK_REACH_UM)] ? $::env(ECO_CLOCK_REACH_UM) : 80}]
set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
set reach_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set reach_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set name clock_reach_$reach_buffers
  set inst [odb::dbInst_create $block $reach_master $name]
  $inst setLocation [expr {$x / [llength $far] - [$reach_master getWidth] / 2}] [expr {$y / [llength $far]}]
  $inst setPlacementStatus PLACED
  set reached [odb::dbNet_create $block ${name}_out]
  $reached setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $reached
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $reached
  }
  incr reach_buffers
  puts "eco: $name drives [llength $far] registers of [$net getName]"
}
global_connect

# synthesis leaves one tie cell for each constant, and the 0 reached 50 pins across the
# block with a slew of 1.8 ns, so each load gets a tie cell of its own
foreach {cell pin} [list $::env(TIELO_CELL) L $::env(TIEHI_CELL) H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# electrical, setup and hold repair on the extracted parasitics, with margins for
# sign-off's own extraction and its 5% derates
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]

# in the shift mode scan_en is timed against pclk too, whose tree is about 150 ps
# shorter than clk's, so the enable reaches the clk flops early for hold there
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
read_sdc $::env(FUNC_SDC)
detailed_placement
check_placement

# wires of nets whose pins changed or moved no longer reach them
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] && $name ni $marked} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed or marked"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# the router does not take up the wires that a database already has: with them in place
# it saw 675,593 markers at 40% of its first pass. Every signal and clock net is routed
# again on its guides, which the incremental global route renewed where nets changed.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas
puts "stage eco: [expr {[clock seconds] - $start}] s"
write_db $build/eco.odb

# figures on the extracted result, after the database is written, because extraction
# drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/eco.spef
}
report_slack_figures eco
report_clock_figures eco
report_design_area
