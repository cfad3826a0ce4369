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

# setup and hold repair on the extracted parasitics, with margins for sign-off's own
# extraction and its 5% derates
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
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
