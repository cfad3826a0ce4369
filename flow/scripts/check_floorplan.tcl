set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# settings
check {$::env(CORE_WIDTH) == 212.976 && $::env(CORE_HEIGHT) == 132.84} "core set to $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um, not the frozen outline"
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "signals route up to $::env(MAX_ROUTING_LAYER), not M7"
check {$::env(MIN_ROUTING_LAYER) in {M1 M2}} "signals route from $::env(MIN_ROUTING_LAYER)"
check {$::env(SUPPLY_PIN_LAYER) eq "M9"} "supply pins on $::env(SUPPLY_PIN_LAYER), not M9"
check {$::env(SCAN_CORE_CHAINS) == 7 && $::env(SCAN_APB_CHAINS) == 1} "scan chains set to $::env(SCAN_CORE_CHAINS) and $::env(SCAN_APB_CHAINS), not 7 and 1"

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
check {[$die dx] == 217296 * $dbu / 1000 && [$die dy] == 138240 * $dbu / 1000} "die [um [$die dx]] x [um [$die dy]] um, not the frozen 217.296 x 138.24 um"
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - 1.6) < 0.02} "core aspect ratio [format %.3f $aspect]"
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
check {$synthesized ne "NULL"} "the floorplan did not record the synthesized area"
if {$synthesized ne "NULL"} {
  set start [expr {100 * [$synthesized getValue] / $core_area}]
  check {$start >= 53.5 && $start < 54.5} "starting utilization [format %.2f $start]%, not 54%"
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed [expr {100 * $used / $core_area}]
check {$placed < 75} "placed utilization [format %.1f $placed]%"
puts "core [um [$core dx]] x [um [$core dy]] um, starting utilization [format %.2f $start]%, placed [format %.1f $placed]%"

# macros by master, west to east
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}
set line_buffers [macros_of fakeram7_256x32]
set reorder [macros_of fakeregfile_128x64]
set banks [macros_of fakeram_256x128]
set coefficients [macros_of fakeram7_128x64]
check {[llength $line_buffers] == 2 && [llength $reorder] == 1 && [llength $banks] == 4 && [llength $coefficients] == 1} "macro count"

set north [$core yMax]
set m4 [$tech findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]
set halo_min [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros [concat $line_buffers $reorder $banks $coefficients]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is [$inst getPlacementStatus]"
  set grid [$tech getManufacturingGrid]
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is off the manufacturing grid"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies outside the core"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_pitch != 0} {
      check 0 "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  set halo [$inst getHalo]
  check {$halo ne "NULL" && [$halo xMin] >= $halo_min && [$halo yMin] >= $halo_min && [$halo xMax] >= $halo_min && [$halo yMax] >= $halo_min} "$name has no keep-out of $::env(MACRO_HALO) um"
}

# every macro on the north edge, the line buffers stacked at the northwest corner
foreach inst [concat [lindex $line_buffers 0] $reorder $banks $coefficients] {
  check {[[$inst getBBox] yMax] == $north} "[$inst getName] is not flush with the north edge"
}
set stacked [lsort -integer -decreasing -index 1 [lmap inst $line_buffers {list $inst [[$inst getBBox] yMax]}]]
set upper [lindex $stacked 0 0]
set lower [lindex $stacked 1 0]
set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
check {[[$upper getBBox] yMax] == $north} "line buffers are not stacked at the north edge"
check {$gap >= 2 * $halo_min && $gap < 2 * $halo_min + 540} "line buffers stand [um $gap] um apart, not their two halos"
foreach inst $line_buffers {
  check {[[$inst getBBox] xMin] == [$core xMin]} "[$inst getName] is not flush with the west edge"
  check {[$inst getOrient] eq "MY"} "[$inst getName] is [$inst getOrient], not MY with pins east"
}

# corner-turn banks: two facing pairs at the centre, pins in the channels
foreach inst $banks orientation {MY R0 MY R0} {
  check {[$inst getOrient] eq $orientation} "[$inst getName] is [$inst getOrient], not $orientation"
}
set row_west [[[lindex $banks 0] getBBox] xMin]
set row_east [[[lindex $banks 3] getBBox] xMax]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
check {abs(($row_west + $row_east) / 2 - $centre) < 2 * $dbu} "bank row centred at [um [expr {($row_west + $row_east) / 2}]], core at [um $centre]"
foreach {west east} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  check {$channel >= 4 * $halo_min} "channel between [$west getName] and [$east getName] is [um $channel] um"
}

# reorder buffer between the line buffers and the banks, pins toward the detector
set reorder_box [[lindex $reorder 0] getBBox]
check {[$reorder_box xMin] > [[[lindex $line_buffers 0] getBBox] xMax] && [$reorder_box xMax] < $row_west} "reorder buffer is not between the line buffers and the banks"
check {[[lindex $reorder 0] getOrient] in {R0 MY}} "reorder buffer is [[lindex $reorder 0] getOrient]"

# coefficients at the northeast corner, pins west toward the mac lanes
set coefficient [lindex $coefficients 0]
check {[[$coefficient getBBox] xMax] == [$core xMax]} "coefficient macro is not flush with the east edge"
check {[$coefficient getOrient] eq "R0"} "coefficient macro is [$coefficient getOrient], not R0 with pins west"

# keep-outs clear of standard cells
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_min}] [expr {[$box yMin] - $halo_min}] [expr {[$box xMax] + $halo_min}] [expr {[$box yMax] + $halo_min}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders standard cells inside macro keep-outs"

# pins by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
check {[$block getMaxRoutingLayer] == [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} "the database routes signals up to level [$block getMaxRoutingLayer], the settings to $::env(MAX_ROUTING_LAYER)"
check {[$block getMaxRoutingLayer] <= $top_signal && [$block getMinRoutingLayer] >= 1} "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    check 0 "$name is not placed"
    continue
  }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check {[$layer getName] eq $::env(SUPPLY_PIN_LAYER)} "supply pin $name on [$layer getName]"
    continue
  }
  check {[$layer getRoutingLevel] <= $top_signal} "$name on [$layer getName], above M7"
  set edge [edge_of $bterm]
  switch -glob $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    default { set expected south }
  }
  check {$edge eq $expected} "$name on the $edge edge, not $expected"
}
set clock_x [[[$block findBTerm clk] getBBox] xMin]
check {$clock_x - [$die xMin] < [$die dx] / 10} "clk is [um [expr {$clock_x - [$die xMin]}]] um from the southwest corner"

# scan chains from scan_in to scan_out, through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[loads_of [$output getNet]]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne ""} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set iterm ""
    foreach pin {CLK A} {
      set found [[$driver getInst] findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
  }
  return ""
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set domains {}
  set ending ""
  while {1} {
    set scan_loads {}
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] eq "SI"} {
        lappend scan_loads $load
      }
    }
    if {[llength $scan_loads] != 1} {
      check 0 "chain $index has [llength $scan_loads] scan loads after [llength $members] flops"
      break
    }
    set load [lindex $scan_loads 0]
    if {[string match *dbBTerm* $load]} {
      set ending [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      check 0 "chain $index loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $index
    lappend members $inst
    lappend domains [clock_root $inst]
    set net [[$inst findITerm QN] getNet]
  }
  check {$ending eq "scan_out\[$index\]"} "chain $index ends at '$ending'"
  set expected [expr {$index < 7 ? "clk" : "pclk"}]
  check {[llength [lsort -unique $domains]] == 1 && [lindex $domains 0] eq $expected} "chain $index spans clocks [lsort -unique $domains], not $expected alone"
  if {[llength $members]} {
    check {![string match *sync*stage1* [[lindex $members end] getName]]} "chain $index ends on [[lindex $members end] getName]"
  }
  if {$index < 7} {
    lappend lengths [llength $members]
  }
  puts "scan chain $index: [llength $members] flops in [lsort -unique $domains]"
}
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "clk chains are not balanced: $lengths"

set scan_enable_loads [lmap iterm [loads_of [[$block findBTerm scan_en] getNet]] {expr {[string match *dbBTerm* $iterm] ? "" : [$iterm getInst]}}]
set unchained 0
set unenabled 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }

  # spare flops stay off the chains, with their inputs tied
  if {[string match spare_g* [$inst getName]]} {
    if {[dict exists $chained [$inst getName]]} {
      check 0 "spare [$inst getName] is on a chain"
    }
    incr spares [[$inst getMaster] isSequential]
    continue
  }
  if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    if {![string match SDFH* $master] || ![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {[string match SDFH* $master] && $inst ni $scan_enable_loads} {
      incr unenabled
    }
  }
}
check {$unchained == 0} "$unchained flops are not scan flops on a chain"
check {$unenabled == 0} "$unenabled scan flops are not enabled by scan_en"
puts "scan chains: $spares spare flops off the chains"

if {$failures} {
  puts "floorplan check: $failures failures in $database"
  exit 1
}
puts "floorplan check: passed for $database"
