source flow/scripts/corners.tcl
set start [clock seconds]
load_stage $::env(CTS_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the platform estimates clock wires at 51 ohm/um; the tree's wires are closer to M5's 19
set_wire_rc -clock -layer M5

# sinks of clk by the gate that drives them, "" for the free-running clock. A buffer or
# a second level of gating would need its own handling here, so either stops the run.
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create]
set gates [dict create]
set macro_pins {}
proc classify {iterm gate} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::macro_pins [list $iterm $gate]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    dict lappend ::sinks $gate $iterm
  } else {
    error "[$inst getName] ([$master getName]) on the clock is neither a flop, a macro nor a clock gate"
  }
}
proc driver_and_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
    foreach gated [lindex [driver_and_loads [[$inst findITerm GCLK] getNet]] 1] {
      classify $gated [$inst getName]
    }
  } else {
    classify $iterm ""
  }
}
puts "clock: [llength [dict get $sinks {}]] free-running flops, [dict size $gates] clock gates, [llength $macro_pins] macro clock pins"

# the macros' clock pins come off the tree builder, which would give them a macro tree of
# their own; each macro gets a branch of its own from its region's tap instead
foreach entry $macro_pins {
  [lindex $entry 0] disconnect
}

# tap regions: a grid over the core, one tap at the centre of each region
set columns $::env(CLOCK_TAP_COLUMNS)
set rows $::env(CLOCK_TAP_ROWS)
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc region_of {x y} {
  set column [expr {int(($x - [$::core xMin]) / $::region_width)}]
  set row [expr {int(($y - [$::core yMin]) / $::region_height)}]
  set column [expr {min(max($column, 0), $::columns - 1)}]
  set row [expr {min(max($row, 0), $::rows - 1)}]
  return [expr {$row * $::columns + $column}]
}

proc region_center {region} {
  set column [expr {$region % $::columns}]
  set row [expr {$region / $::columns}]
  return [list [expr {round([$::core xMin] + ($column + 0.5) * $::region_width)}] \
    [expr {round([$::core yMin] + ($row + 0.5) * $::region_height)}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# each gate is cloned into every region that holds at least the minimum of its sinks, and
# its other sinks join the nearest of those, so that no gated branch spans the block
set minimum $::env(CLOCK_GATE_MIN_SINKS)
set branches [dict create]
dict for {gate members} $sinks {
  set by_region [dict create]
  foreach iterm $members {
    dict lappend by_region [region_of {*}[pin_location $iterm]] $iterm
  }
  set kept {}
  set largest ""
  dict for {region group} $by_region {
    if {[llength $group] >= $minimum} {
      lappend kept $region
    }
    if {$largest eq "" || [llength $group] > [llength [dict get $by_region $largest]]} {
      set largest $region
    }
  }
  if {![llength $kept]} {
    set kept [list $largest]
  }
  dict for {region group} $by_region {
    set target $region
    if {$region ni $kept} {
      set target [lindex [lsort -integer -index 1 [lmap candidate $kept {
        list $candidate [distance [region_center $region] [region_center $candidate]]
      }]] 0 0]
    }
    dict set branches $gate $target [concat [expr {[dict exists $branches $gate $target] ? [dict get $branches $gate $target] : {}}] $group]
  }
}

# buffers stay out of the macros and their halos
set keepouts {}
set margin [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc is_free {x y} {
  if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# the nearest free point along one axis; a branching buffer moves at right angles to its
# split, so that its two branches stay equal
proc free_point {x y axes} {
  set step [expr {round(0.27 * $::dbu)}]
  for {set offset 0} {$offset < 200 * $::dbu} {incr offset $step} {
    foreach axis $axes {
      foreach sign {1 -1} {
        set px [expr {$axis eq "x" ? $x + $sign * $offset : $x}]
        set py [expr {$axis eq "y" ? $y + $sign * $offset : $y}]
        if {[is_free $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error "no free point near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

proc add_instance {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

proc add_buffer {name master x y input} {
  set inst [add_instance $name $master $x $y]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# trunk: the root buffer at the clock pin, repeaters to the centre of the block, then an
# H-tree down to one tap buffer in each region
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set clock_cells {}
set trunk_nets [list $clock_net]
set tap_nets [dict create]

# branching points at the levels in CLOCK_TRUNK_LEVELS hold a buffer, and the others are
# plain wire junctions, so that a buffer may drive a whole small H of wire
proc build_branch {input c0 c1 r0 r1 path depth} {
  set x [expr {round([$::core xMin] + ($c0 + $c1) / 2.0 * $::region_width)}]
  set y [expr {round([$::core yMin] + ($r0 + $r1) / 2.0 * $::region_height)}]
  if {$c1 - $c0 == 1 && $r1 - $r0 == 1} {
    set region [expr {$r0 * $::columns + $c0}]
    lassign [free_point $x $y {x y}] x y
    dict set ::tap_nets $region [add_buffer clock_tap_$region $::trunk_master $x $y $input]
    return
  }
  if {$c1 - $c0 >= $r1 - $r0} {
    set axis y
    set middle [expr {($c0 + $c1) / 2}]
    set halves [list $c0 $middle $r0 $r1 $middle $c1 $r0 $r1]
  } else {
    set axis x
    set middle [expr {($r0 + $r1) / 2}]
    set halves [list $c0 $c1 $r0 $middle $c0 $c1 $middle $r1]
  }
  set net $input
  if {$depth in $::env(CLOCK_TRUNK_LEVELS)} {
    lassign [free_point $x $y $axis] x y
    set net [add_buffer clock_trunk$path $::trunk_master $x $y $input]
    lappend ::trunk_nets $net
  }
  build_branch $net {*}[lrange $halves 0 3] ${path}_0 [expr {$depth + 1}]
  build_branch $net {*}[lrange $halves 4 7] ${path}_1 [expr {$depth + 1}]
}

set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {max([$pin_box xCenter], [$core xMin] + 2 * $dbu)}]
set root_y [expr {max([$pin_box yCenter], [$core yMin] + $dbu)}]
set net [add_buffer clock_root $trunk_master $root_x $root_y $clock_net]
lappend trunk_nets $net

set center_x [expr {round([$core xMin] + $columns / 2.0 * $region_width)}]
set center_y [expr {round([$core yMin] + $rows / 2.0 * $region_height)}]
lassign [free_point $center_x $center_y y] center_x center_y
set length [expr {abs($center_x - $root_x) + abs($center_y - $root_y)}]
set spacing [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]
set repeaters [expr {int(ceil(double($length) / $spacing)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  # along the south edge first, then north
  set run [expr {$length * $index / ($repeaters + 1)}]
  set east [expr {abs($center_x - $root_x)}]
  if {$run <= $east} {
    set x [expr {$root_x + ($center_x > $root_x ? $run : -$run)}]
    set y $root_y
  } else {
    set x $center_x
    set y [expr {$root_y + ($center_y > $root_y ? 1 : -1) * ($run - $east)}]
  }
  lassign [free_point $x $y {x y}] x y
  set net [add_buffer clock_repeater_$index $trunk_master $x $y $net]
  lappend trunk_nets $net
}
build_branch $net 0 $columns 0 $rows "" 0
puts "trunk: [llength $trunk_nets] nets, $repeaters repeaters, [dict size $tap_nets] taps"

# at each tap: the gate clones and one buffer for the free-running flops. The buffer
# stands in for a gate's delay, so that the branches start level. The gates, the RTL's own
# too, take a stronger cell than ICGx1, which was slow to drive the tree builder's root
# buffer at its sinks' centre.
set branch_master [$db findMaster $::env(CLOCK_BRANCH_BUFFER)]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set root_nets {}
dict for {gate regions} $branches {
  set largest ""
  dict for {region group} $regions {
    if {$largest eq "" || [llength $group] > [llength [dict get $regions $largest]]} {
      set largest $region
    }
  }
  dict for {region group} $regions {
    lassign [region_center $region] x y
    lassign [free_point $x $y {x y}] x y
    set tap_net [dict get $tap_nets $region]
    if {$gate eq ""} {
      set net [add_buffer clock_free_$region $branch_master $x $y $tap_net]
    } elseif {$region == $largest} {
      set inst [dict get $gates $gate]
      $inst swapMaster $gate_master
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $tap_net
      set net [[$inst findITerm GCLK] getNet]
      lappend clock_cells $inst
    } else {
      set original [dict get $gates $gate]
      set inst [add_instance ${gate}_tap$region $gate_master $x $y]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$inst findITerm CLK] connect $tap_net
      set net [odb::dbNet_create $block "[[[$original findITerm GCLK] getNet] getName]_tap$region"]
      [$inst findITerm GCLK] connect $net
    }
    foreach iterm $group {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $net setSigType CLOCK
    lappend root_nets $net
  }
}
puts "branches: [llength $root_nets] at [dict size $tap_nets] taps"

# macro branches: from its region's tap to a buffer beside each macro clock pin, behind a
# clone of its gate there if it has one. A macro clock pin takes 25 fF, and the reorder
# buffer's two clock pins on one buffer saw 74 ps of slew at SS after routing. The macros are
# clocked ahead of the registers, because their inputs have setup to spare and need about
# 50 ps of hold, while the banks' read data is short of setup.
set macro_branches [dict create]
foreach entry $macro_pins {
  lassign $entry iterm gate
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pins [expr {[dict exists $macro_branches $name] ? [dict get $macro_branches $name pins] : {}}]
  dict set macro_branches $name [dict create gate $gate pins [concat $pins [list $iterm]]]
}
set macro_master [$db findMaster $::env(CLOCK_MACRO_BUFFER)]
set macro_nets {}
set delay_points [dict create]
set macro_index 0
dict for {name branch} $macro_branches {
  incr macro_index
  set gate [dict get $branch gate]
  set pins [dict get $branch pins]
  lassign [pin_location [lindex $pins 0]] x y
  lassign [free_point $x $y {x y}] x y
  set region [region_of $x $y]
  set input [dict get $tap_nets $region]
  if {$gate ne ""} {
    set original [dict get $gates $gate]
    set inst [add_instance ${gate}_macro$macro_index $gate_master $x $y]
    foreach pin {ENA SE} {
      [$inst findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$inst findITerm CLK] connect $input
    set input [odb::dbNet_create $block "[[[$original findITerm GCLK] getNet] getName]_macro$macro_index"]
    $input setSigType CLOCK
    [$inst findITerm GCLK] connect $input
  }
  set net [add_buffer clock_macro_$macro_index $macro_master $x $y $input]
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend macro_nets $net
  dict set delay_points $net [list [[$block findInst clock_macro_$macro_index] findITerm A]]
  puts "$name: a branch of its own from tap $region"
}

# no flop or macro clock pin is left off the clock
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock == 1"]] {
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    error "[get_full_name $pin] is not connected"
  }
}

# the trunk runs at double spacing on M4 to M7. Double width is not an ASAP7 width: the
# layers' width tables allow 0.024 or 0.12 um on M4 and M5 and 0.032 or 0.16 um on M6 and
# M7, and 2x wires left 112 rect-only markers at their vias. The trunk meets its budget at
# the minimum width, so the wider legal width and its four tracks are not taken.
set tech [ord::get_db_tech]
set spacings {}
foreach name {M4 M5 M6 M7} {
  lappend spacings $name [expr {2.0 * [[$tech findLayer $name] getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# subtrees below the taps, and the pclk tree. The names go as one plain string, since a
# Tcl list would escape their brackets.
set pclk_net [[$block findBTerm pclk] getNet]
set names [join [concat [lmap net $root_nets {$net getName}] [$pclk_net getName]] " "]
clock_tree_synthesis -clk_nets $names -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_enable -apply_ndr none

# leaf buffers stand among their registers. The tree builder moved some out of the narrow
# channels between the macros, one 25 um across a bank, whose registers then saw 92 ps of
# clock slew at SS at global route.
set offset [expr {$::env(CLOCK_LEAF_OFFSET_UM) * $dbu}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [driver_and_loads $net] driver loads
  if {$driver eq "" || ![llength $loads] || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set x ""
      break
    }
    lassign [pin_location $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {$x eq ""} {
    continue
  }
  set center [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  if {[distance $center [pin_location $driver]] > $offset} {
    set inst [$driver getInst]
    lassign [free_point {*}$center {x y}] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
puts "leaf buffers: $moved moved to the centre of their registers"

# registers far from their leaf buffer get a copy of that buffer placed among them, fed
# from the leaf's own input so that they keep its depth, since a 93 um leaf wire took one
# register's clock slew to 79 ps at TT, over the 60 ps limit. A buffer behind the leaf
# made its registers the latest of the block by 20 ps, and levelling then delayed all the
# others. Under a clock gate without a leaf buffer the copy can only go behind the gate.
set reach [expr {$::env(CLOCK_REACH_UM) * $dbu}]
set reach_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [driver_and_loads $net] driver loads
  if {$driver eq ""} {
    continue
  }
  set far {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[distance [pin_location $iterm] [pin_location $driver]] > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [pin_location $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set leaf [$driver getInst]
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    set master [$leaf getMaster]
    set input [[$leaf findITerm A] getNet]
  } else {
    set master [$db findMaster $::env(CLOCK_BRANCH_BUFFER)]
    set input $net
  }
  set reached [add_buffer clock_reach_$reach_buffers $master [expr {$x / [llength $far]}] [expr {$y / [llength $far]}] $input]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $reached
  }
  puts "clock_reach_$reach_buffers ([$master getName]) drives [llength $far] registers of [$net getName] from [$input getName]"
  incr reach_buffers
}
puts "reach: $reach_buffers buffers for registers over $::env(CLOCK_REACH_UM) um from their leaf buffer"

# the clock network is found again after each edit, or new nets are estimated as data
proc refresh_timing {} {
  global_connect
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

detailed_placement
refresh_timing

# sinks below a branch, and their sta pins
proc branch_sinks {net} {
  set found {}
  foreach iterm [lindex [driver_and_loads $net] 1] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[branch_sinks [$output getNet]]
      }
    }
  }
  return $found
}
set sta_pins [dict create]
foreach pin [clock_sinks] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

proc branch_arrivals {net} {
  set arrivals {}
  foreach iterm [branch_sinks $net] {
    if {![dict exists $::sta_pins $iterm]} {
      continue
    }
    set arrival [clock_arrival [dict get $::sta_pins $iterm] SS]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

foreach region [lsort -integer [dict keys $tap_nets]] {
  puts [format "tap %2d: %.1f ps" $region [clock_arrival [get_pins clock_tap_$region/Y] SS]]
}

# branches are levelled at SS by delay buffers. The latest register sets the insertion;
# every register branch whose earliest sink is more than the skew target before it is
# delayed at its root by whole buffers, as far as its own latest sink allows, and each
# macro branch is delayed ahead of its buffer to the advance before that window. The step
# of one buffer is measured on each branch as it goes.
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set skew $::env(CLOCK_SKEW_TARGET)
set advance $::env(CLOCK_MACRO_ADVANCE)
foreach net $root_nets {
  foreach iterm [lindex [driver_and_loads $net] 1] {
    dict lappend delay_points $net $iterm
  }
}
set steps [dict create]
set delays 0
for {set round 1} {$round <= 5} {incr round} {
  set spans [dict create]
  foreach net [concat $root_nets $macro_nets] {
    set arrivals [branch_arrivals $net]
    dict set spans $net [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  set latest [tcl::mathfunc::max {*}[lmap net $root_nets {lindex [dict get $spans $net] 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap net $root_nets {lindex [dict get $spans $net] 0}]]
  set macro_times [concat {*}[lmap net $macro_nets {lrange [dict get $spans $net] 0 1}]]
  if {$round == 1} {
    foreach row [lsort -real -index 2 [lmap {net span} $spans {list [$net getName] {*}$span}]] {
      lassign $row name low high count
      puts [format "branch %-56s %5d sinks %6.1f to %6.1f ps" $name $count $low $high]
    }
  } else {
    # a measured step far from the nominal one is noise, and would run away
    dict for {net count} $added {
      set step [expr {([lindex [dict get $spans $net] 0] - [lindex [dict get $before $net] 0]) / $count}]
      dict set steps $net [expr {min(max($step, 0.5 * $::env(CLOCK_DELAY_STEP)), 2.0 * $::env(CLOCK_DELAY_STEP))}]
    }
  }
  puts [format "levelling round %d: registers %.1f to %.1f ps, macros %.1f to %.1f ps" $round $earliest $latest \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  set before $spans
  set added [dict create]
  dict for {net span} $spans {
    lassign $span low high
    set step [expr {[dict exists $steps $net] ? [dict get $steps $net] : $::env(CLOCK_DELAY_STEP)}]
    if {$net in $macro_nets} {
      set count [expr {round(($latest - $skew - $advance - ($low + $high) / 2) / $step)}]
    } else {
      set count [expr {min(int(ceil(($latest - $skew - $low) / $step)), int(($latest - $high) / $step))}]
    }
    if {$count < 1} {
      continue
    }
    dict set added $net $count
    set loads [dict get $delay_points $net]
    for {set index 0} {$index < $count} {incr index} {
      incr delays
      set input [[lindex $loads 0] getNet]
      set inst [add_instance clock_delay_$delays $delay_master {*}[pin_location [lindex $loads 0]]]
      set delayed [odb::dbNet_create $block clock_delay_${delays}_out]
      $delayed setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $delayed
    }
  }
  if {![dict size $added]} {
    break
  }
  refresh_timing
}
puts "levelling: $delays delay buffers"

detailed_placement
refresh_timing
report_clock_figures tree

# constraints again with the tree built, so that the port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_slack_figures tree

# repair at both corners
repair_stage $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_slack_figures cts
report_clock_figures cts
report_design_area
puts "stage cts: [expr {[clock seconds] - $start}] s"

write_db $build/cts.odb
