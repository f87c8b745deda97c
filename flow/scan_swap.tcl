source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop becomes its scan twin under its own name, so that the registers
# still pair with the RTL. Synchronizer stages are asynchronous flops without a twin
# and are never chained.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue
  if {[string match *u_stage? [$inst getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  # each flop shifts into itself until the chains are stitched, so that no scan input floats
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

# clock gates that synthesis put in front of enabled registers come with their test
# enable tied low; in shift mode they must pass clk_scan, as the wrappers' gates do
set tied_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr tied_gates
}
puts "scan_swap: $tied_gates clock gates take their test enable from scan_en"
global_connect
check_supplies $block

write_db $results/2_3_scan.odb
