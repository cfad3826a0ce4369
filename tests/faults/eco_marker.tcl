# deliberate routing fault: a tie net loses its wire and a metal shape of a pinless special
# net covers the tie cell's output pin on M2, so every via out of the pin shorts to it
read_db $::env(ECO_MARKER_INPUT)
set block [ord::get_db_block]

# the one-load tie net nearest the core centre. Tie nets carry no timing, so the eco's
# repair never resizes or moves their cells.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin ""
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$pin eq "" || $distance < $nearest} {
      set pin $iterm
      set nearest $distance
    }
  }
}
if {$pin eq ""} {
  error "eco_marker: no tie net with one load"
}

set net [$pin getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}

set metal [odb::dbNet_create $block planted_metal]
$metal setSpecial
$metal setSigType SIGNAL
# the placer takes a special wire that runs across the rows for a blocked layer, and the
# database keeps a special wire by its centre line, which needs one even side. The pin is
# covered by strips half as tall as they are wide, one unit wider where its width is odd.
set box [$pin getBBox]
set right [expr {[$box xMax] + [$box dx] % 2}]
set height [expr {max(1, ($right - [$box xMin]) / 2)}]
set swire [odb::dbSWire_create $metal ROUTED]
set layer [[ord::get_db_tech] findLayer M2]
for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $height} {
  set top [expr {min($bottom + $height, [$box yMax])}]
  if {[odb::dbSBox_create $swire $layer [$box xMin] $bottom $right $top NONE] eq "NULL"} {
    error "eco_marker: no shape over [$pin getName]"
  }
}

write_db $::env(ECO_MARKER_OUTPUT)
puts "eco_marker: [$net getName] unrouted, [[$pin getInst] getName]/[[$pin getMTerm] getName] under\
  planted_metal on M2 ([$box xMin] [$box yMin]) ($right [$box yMax])"
