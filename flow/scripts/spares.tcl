# spare groups for metal-only changes, sourced by the placement stage after global
# placement. Groups are seeded on a grid and added at the point of the rows furthest from
# any group until every point lies within the planned reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

# row points, on every fourth row height and every 2.16 um along the rows
set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [[$block getCoreArea] yMin]) / [$box dy]) % 4} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + 1080}]} {$x < [$box xMax]} {incr x 2160} {
    lappend points [list $x $y]
  }
}
set distance [lrepeat [llength $points] Inf]

proc nearest_point {points x y} {
  set best {}
  set best_distance Inf
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  return $best
}

proc add_group {point} {
  global points distance groups
  lappend groups $point
  set updated {}
  foreach other $points d $distance {
    set new [expr {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
    lappend updated [expr {min($d, $new)}]
  }
  set distance $updated
}

# grid seeds, then the furthest point until the reach is met
set groups {}
set core [$block getCoreArea]
set columns $::env(SPARE_SEED_COLUMNS)
set seed_rows $::env(SPARE_SEED_ROWS)
for {set column 0} {$column < $columns} {incr column} {
  for {set seed_row 0} {$seed_row < $seed_rows} {incr seed_row} {
    set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * (2 * $seed_row + 1) / (2 * $seed_rows)}]
    set point [nearest_point $points $x $y]
    if {$point ni $groups} {
      add_group $point
    }
  }
}
set reach_limit [expr {$::env(SPARE_PLAN_REACH_UM) * $dbu}]
while {[set reach [tcl::mathfunc::max {*}$distance]] > $reach_limit} {
  add_group [lindex $points [lsearch -exact $distance $reach]]
}
puts "spares: [llength $groups] groups, planned reach [expr {$reach / double($dbu)}] um"

# cells of a group, and the tie that holds each input
set group_cells {}
foreach {count master tie} $::env(SPARE_CELLS) {
  for {set copy 1} {$copy <= $count} {incr copy} {
    lappend group_cells [list $master $tie]
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "spares: no row at y $y"
}

# each group packed into rows of up to 3.24 um from its point; the legalizer then
# moves them by a site or two, after which they are fixed
set spares {}
set group_index 0
foreach point $groups {
  set prefix [format spare_g%02d $group_index]
  incr group_index
  set nets {}
  foreach {tie master} [list lo $::env(TIELO_CELL) hi $::env(TIEHI_CELL)] {
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_$tie]
    [$inst findITerm [expr {$tie eq "lo" ? "L" : "H"}]] connect $net
    dict set nets $tie $net
    lappend spares $inst
  }
  set cells {}
  foreach cell $group_cells {
    lassign $cell master tie
    set name [string tolower [regsub {_ASAP7_75t_[A-Z]+$} $master {}]]
    set index 1
    while {[$block findInst ${prefix}_${name}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] ${prefix}_${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $tie]
      }
    }
    lappend spares $inst
  }

  set row [row_at [lindex $point 1]]
  set x [lindex $point 0]
  set start_x $x
  set y [[$row getBBox] yMin]
  set step [expr {[lindex $point 1] < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
  foreach inst [lrange $spares end-[expr {[llength $group_cells] + 1}] end] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width - $start_x > 3240} {
      set x $start_x
      set row [row_at [expr {$y + $step * [[$row getBBox] dy] + 1}]]
      set y [[$row getBBox] yMin]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}
global_connect

# gates and ties stay as placed and sized; the flops are left free of dont_touch, which
# the tree builder refuses on a flop
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $spares] cells"
