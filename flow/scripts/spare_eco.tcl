source flow/scripts/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage $::env(SPARE_ECO_INPUT)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the change connects spare inputs to existing nets, cutting them from their ties. Only
# spare cells may change, and their places and masters stay.
set touched {}
proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "spare_eco: $inst_name/$pin has no net"
  }
  return [$net getName]
}

proc spare_connect {inst_name pin net_name} {
  global touched
  set block [ord::get_db_block]
  if {![string match spare_g* $inst_name]} {
    error "spare_eco: $inst_name is not a spare cell"
  }
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "spare_eco: $inst_name or $net_name not found"
  }
  # spares and their ties are dont_touch, which holds for the edit alone
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend touched $old
    set tie_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tie_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend touched $net
  puts "spare_eco: $inst_name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}

global_route -start_incremental
source $::env(SPARE_CHANGE)
if {[llength [$block getInsts]] != $cells_before} {
  error "spare_eco: the change added or removed cells"
}

# the touched nets are routed again, the rest keep their wires
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_spare_eco.rpt
puts "spare_eco: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
detailed_route -output_drc $build/spare_eco_drc.rpt -verbose 1

set report [open $build/spare_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "spare_eco: $markers router markers"
if {$markers > 0} {
  error "spare_eco: the router left $markers markers, see $build/spare_eco_drc.rpt"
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
