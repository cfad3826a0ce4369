source flow/scripts/corners.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]

# parasitics from the route stage's extraction. Extraction rewrites the routed wires in
# the session, and the router then reads them back broken: a 20 um window of the routed
# block went from 0 to 1,165 markers, most of them shorts on M6.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_slack_figures routed

# pins and places of every signal net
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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# nets that the router left with markers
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
repair_stage $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# repair counts
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# nets that the router will route, whichever step took their wires off
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "eco: $changed nets changed, $rerouted nets rerouted"

# the router keeps every net that still has its wires and routes the rest. On a routed
# block it can stop with DRT-1231 on a pin of an untouched net: that net is then routed
# again too.
set attempts 0
while {[catch {tee -variable route_log [list detailed_route -output_drc $build/eco_drc.rpt -verbose 1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || [incr attempts] > 3} {
    error $message
  }
  foreach {-> pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    puts "eco: [$net getName] routed again for $pin"
  }
}
puts "eco: $rerouted nets rerouted in all"

set report [open $build/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers router markers"
if {$markers > 0} {
  write_db $build/eco_markers.odb
  error "eco: the router left $markers markers, see $build/eco_drc.rpt"
}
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
