source flow/scripts/load.tcl
source flow/scripts/scan.tcl

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $top
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area of cells and macros together
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]

# the height steps by a row and the width by 0.432 um, a multiple of the site and of the
# M3 and M5 pitches. The north edge sits on a multiple of 2.16 um, a row and M4 pitch
# multiple, so that the macros flush with it keep their pins on tracks.
set margin $::env(CORE_MARGIN)
set height_nm [expr {270 * round($::env(CORE_HEIGHT) * 1000 / 270)}]
set width_nm [expr {432 * round($::env(CORE_WIDTH) * 1000 / 432)}]
set top_nm [expr {2160 * int(ceil(($height_nm + $margin * 1000) / 2160))}]
set core_height [expr {$height_nm / 1000.0}]
set core_width [expr {$width_nm / 1000.0}]
set core_top [expr {$top_nm / 1000.0}]
set core_bottom [expr {($top_nm - $height_nm) / 1000.0}]
set die_width [expr {($width_nm + 2 * round($margin * 1000)) / 1000.0}]
set die_height [expr {($top_nm + round($margin * 1000)) / 1000.0}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $core_bottom [expr {$margin + $core_width}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# macros, by master name
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
  set x [expr {round(($::margin + $x) * 1000) / 1000.0}]
  set y [expr {round(($::core_bottom + $y) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-20s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set line_buffers [macros_of fakeram7_256x32]
set reorder [macros_of fakeregfile_128x64]
set banks [macros_of fakeram_256x128]
set coefficients [macros_of fakeram7_128x64]
if {[llength $line_buffers] != 2 || [llength $reorder] != 1 || [llength $banks] != 4 || [llength $coefficients] != 1} {
  error "expected two fakeram7_256x32, one fakeregfile_128x64, four fakeram_256x128 and one fakeram7_128x64"
}

# line buffers stacked at the northwest corner, pins east. Abutted, the lowest pin of the
# upper macro left the router a spacing marker against the lower one's obstruction, so
# the two halos stand between them, rounded up to whole pairs of rows.
set gap [expr {0.54 * ceil(2 * $::env(MACRO_HALO) / 0.54)}]
set y [expr {$core_height + $gap}]
foreach inst $line_buffers {
  lassign [macro_size $inst] width height
  set y [expr {$y - $gap - $height}]
  place_at $inst 0 $y MY
}
set line_buffer_bottom $y

# corner-turn banks in one row at the centre, two facing pairs with the pins in the
# channel of each pair and the read data at the low end
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set row_width [expr {4 * $bank_width + 2 * $channel}]
set x [expr {0.054 * round(($core_width - $row_width) / 2 / 0.054)}]
set bank_west $x
set bank_y [expr {$core_height - $bank_height}]
foreach inst $banks orientation {MY R0 MY R0} step [list [expr {$bank_width + $channel}] $bank_width [expr {$bank_width + $channel}] $bank_width] {
  place_at $inst $x $bank_y $orientation
  set x [expr {$x + $step}]
}

# reorder buffer on the north edge west of the banks, pins east toward the detector
lassign [macro_size $reorder] width height
place_at $reorder [expr {$bank_west - $::env(REORDER_CHANNEL) - $width}] [expr {$core_height - $height}] MY

# coefficients at the northeast corner, pins west toward the mac lanes
lassign [macro_size $coefficients] width height
place_at $coefficients [expr {$core_width - $width}] [expr {$core_height - $height}] R0
set coefficient_bottom [expr {$core_height - $height}]

# keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [concat $line_buffers $reorder $banks $coefficients] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# pins by edge, spread evenly on tracks
proc place_edge {pins edge low high} {
  set count [llength $pins]
  set step [expr {($high - $low) / max($count - 1, 1)}]
  set position $low
  foreach name $pins {
    if {$edge in {west east}} {
      set track [expr {0.012 + 0.048 * round(($::core_bottom + $position - 0.012) / 0.048)}]
      set x [expr {$edge eq "west" ? 0 : $::die_width}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x $track] -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      set track [expr {0.012 + 0.048 * round(($::margin + $position - 0.012) / 0.048)}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set stream_in [concat s_axis_tvalid s_axis_tlast s_axis_tready [bus s_axis_tdata 32]]
place_edge $stream_in west 8 [expr {$line_buffer_bottom - 6}]

set stream_out [concat m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready [bus m_axis_tdata 64]]
place_edge $stream_out east 8 [expr {$coefficient_bottom - 6}]

# clock root at the southwest corner, then reset and scan, then apb
place_edge clk south 2 2
set south [concat rst_n scan_en [bus scan_in 8] [bus scan_out 8] pclk presetn psel penable pwrite \
  [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr irq]
place_edge $south south 12 [expr {$core_width - 12}]

# rows and taps
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

replace_scan_flops

report_design_area
write_db $build/floorplan.odb
