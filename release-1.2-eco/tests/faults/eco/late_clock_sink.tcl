# deliberate test bug: eight buffers in front of the clock pin of one IFFT register near
# the clock root, so that its arrival is far later than its neighbours'
read_db build/mld/eco/final.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# the clk register nearest the southwest corner, not at a port
set nearest ""
foreach instance [$block getInsts] {
  if {![string match u_ifft.* [$instance getName]] || ![string match SDF* [[$instance getMaster] getName]]} {
    continue
  }
  lassign [$instance getLocation] x y
  if {$nearest eq "" || $x + $y < $distance} {
    set nearest $instance
    set distance [expr {$x + $y}]
  }
}
set clock_pin [$nearest findITerm CLK]
set net [$clock_pin getNet]
lassign [$nearest getLocation] x y

$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set delay [odb::dbInst_create $block $buffer late_clock_sink_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_sink_net_$index]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_clock_sink: eight buffers ahead of [$nearest getName]/CLK"
write_db build/mld/eco/final.odb
