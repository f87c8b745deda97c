source flow/settings.tcl
source flow/load.tcl
read_db $results/3_1_global.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name $clocks] $inst
}

# chains shared out by flop count, at least one a domain
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set counts {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int($scan_chains * [llength $flops] / double($total)))}]
  dict set counts $clock $share
  incr given $share
}
while {$given < $scan_chains} {
  set best ""
  set best_length 0
  dict for {clock flops} $domains {
    set length [expr {[llength $flops] / double([dict get $counts $clock])}]
    if {$length > $best_length} {
      set best $clock
      set best_length $length
    }
  }
  dict incr counts $best
  incr given
}

proc flop_x {inst} {
  lindex [$inst getLocation] 0
}

# within a domain the flops are cut into columns, one a chain, and each column is
# walked up and down in rows of ten cell heights.
proc chain_order {flops chains dbu} {
  set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set length [expr {int(ceil([llength $by_x] / double($chains)))}]
  set row_height [expr {2.7 * $dbu}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set keyed {}
    foreach inst $column {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $row_height)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered [lmap item $keyed {lindex $item 2}]
  }
  return $ordered
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# stitch
set chain 0
foreach clock [lsort [dict keys $domains]] {
  foreach flops [chain_order [dict get $domains $clock] [dict get $counts $clock] $dbu] {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # scan_out leaves the constant that held it low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $port connect $net
    puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
    incr chain
  }
}

write_db $results/3_2_stitch.odb
