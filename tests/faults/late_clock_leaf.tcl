read_db $::env(DB)
set block [ord::get_db_block]

# a clk_q flop that captures u_delay.pair_valid from clk_h
set name {u_output.occupancy[9]$_DFF_P_}
set flop [$block findInst $name]
if {$flop eq "NULL"} {
  error "late_clock_leaf: no instance $name"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
  error "late_clock_leaf: $name has no clock leaf net"
}

# two delay cells between its leaf net and its clock pin
set leaf [$net getName]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set box [$flop getBBox]
$clock_pin disconnect
for {set stage 0} {$stage < 2} {incr stage} {
  set delay [odb::dbInst_create $block $master late_leaf_delay_$stage]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_leaf_net_$stage]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_clock_leaf: $name clocked from $leaf through two delay cells"

write_db $::env(DB)
