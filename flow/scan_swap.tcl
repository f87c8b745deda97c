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
global_connect
check_supplies $block

write_db $results/2_3_scan.odb
