source flow/scripts/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage $::env(ROUTE_INPUT)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -congestion_report_file $build/congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_slack_figures global
  report_clock_figures global

  # repair on global route parasitics, rerouting only what moved
  repair_stage $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
  check_placement

  estimate_parasitics -global_routing
  report_slack_figures repaired
  report_clock_figures repaired
  puts "stage global route: [expr {[clock seconds] - $start}] s"
  write_db $build/grt.odb
} else {
  load_stage $::env(ROUTE_INPUT)
  detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1

  # the asap7 technology LEF states no antenna rules and the kit has no diode, so there is
  # nothing to repair; the check stays to show it
  check_antennas
  puts "stage detailed route: [expr {[clock seconds] - $start}] s"
  write_db $build/route.odb

  # the trunk's wire by layer
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk [$net getName]
    }
  }
  report_wire_length -net $trunk -detailed_route -verbose

  # figures on extracted parasitics, after the database is written, because extraction
  # drops the router's patches
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/route.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/route.spef
  }
  report_slack_figures route
  report_clock_figures route
}
