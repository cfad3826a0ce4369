source flow/scripts/load.tcl
source flow/scripts/scan.tcl
load_checkpoint pdn

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

stitch_scan_chains $::env(SCAN_CORE_CHAINS) $::env(SCAN_APB_CHAINS)
write_db $build/global_place.odb

# port buffers. buffer_ports skips scan_en, which the functional constraints hold at 0.
buffer_ports -buffer_cell $::env(BUFFER_CELL)
set scan_enable [get_nets scan_en]
insert_buffer -buffer_cell $::env(BUFFER_CELL) -net $scan_enable -buffer_name scan_en_input

# synthesis leaves one tie cell for each constant, and the 0 reached 50 pins across the
# block, so each load gets a tie cell of its own beside it
foreach {cell pin} [list $::env(TIELO_CELL) L $::env(TIEHI_CELL) H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

source flow/scripts/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# spares stay where the legalizer put them
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# setup repair at the slow corner. Scan inputs take no data in the functional mode, and
# left as setup endpoints here, repair_timing strings dozens of buffers in front of them.
set_false_path -setup -to [get_pins */SI]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build/place.odb
