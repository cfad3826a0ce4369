set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "spares: FAIL $text"
}

if {![file exists $::env(SPARE_DB)]} {
  puts "spares: FAIL $::env(SPARE_DB) not found"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# planned mix of a group
set plan [dict create]
foreach {count master tie} $::env(SPARE_CELLS) {
  dict incr plan $master $count
}
dict incr plan $::env(TIELO_CELL)
dict incr plan $::env(TIEHI_CELL)

# spares by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  problem "no spare cells in $::env(SPARE_DB)"
  exit 1
}

set area 0
set free_gates 0
set free_flops 0
set centres {}
dict for {group insts} $groups {
  set mix [dict create]
  set x 0
  set y 0
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr mix [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      problem "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      problem "[$inst getName] is not dont_touch"
    }

    # ties drive their own group's net; other spares are free when every input is on a
    # tie of the group and every output is open
    if {[string match TIE* [$master getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![regexp "^${group}_(lo|hi)$" [$net getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      if {[$master isSequential]} {
        incr free_flops
      } else {
        incr free_gates
      }
    } else {
      puts "spares: [$inst getName] in use"
    }
  }
  lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  set missing {}
  dict for {master count} $plan {
    set have [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$have != $count} {
      lappend missing "$have of $count $master"
    }
  }
  dict for {master count} $mix {
    if {![dict exists $plan $master]} {
      lappend missing "$count $master outside the plan"
    }
  }
  if {[llength $missing]} {
    problem "$group holds [join $missing {, }]"
  }

  # the ties must be driven by the group's tie cells alone
  foreach tie {lo hi} {
    set net [$block findNet ${group}_$tie]
    if {$net eq "NULL"} {
      problem "$group has no net ${group}_$tie"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "${group}_tie$tie"} {
        problem "${group}_$tie is driven by [[$iterm getInst] getName]"
      }
    }
  }
}

# reach: the furthest point of the rows from a group's centre, every row, every 0.54 um
set reach 0
set far {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x 540} {
    set nearest Inf
    foreach centre $centres {
      set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set far [list $x $y]
    }
  }
}
set reach_um [expr {$reach / $dbu}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "spares: %d groups, %d free gates, %d free flops, area %.1f um2 (%.2f%% of the core)" \
  [dict size $groups] $free_gates $free_flops [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $core_area}]]
puts [format "spares: reach %.1f um (limit %s um), furthest point at %.2f %.2f um" \
  $reach_um $::env(SPARE_REACH_UM) [expr {[lindex $far 0] / $dbu}] [expr {[lindex $far 1] / $dbu}]]
if {$reach_um > $::env(SPARE_REACH_UM)} {
  problem [format "reach %.1f um exceeds %s um" $reach_um $::env(SPARE_REACH_UM)]
}
if {[llength $problems]} {
  exit 1
}
puts "spares: PASS [dict size $groups] groups within $::env(SPARE_REACH_UM) um"
