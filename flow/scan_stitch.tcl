source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock branch of a flop: the clk_1x and clk_ring test muxes and the clk_h and
# clk_q gates of the clock generator. Clock gates elsewhere stand in front of a few
# registers of one branch and are passed like buffers.
proc clock_branch {net} {
  global clock_generator
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && ![string match $clock_generator.* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# scan flops by clock branch
set branches {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend branches [clock_branch [[$inst findITerm CLK] getNet]] $inst
  incr total
}

# branches from west to east by the mean x of their flops
set keyed {}
dict for {branch flops} $branches {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend keyed [list [expr {$sum / [llength $flops]}] $branch]
}
set order [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
foreach branch $order {
  puts "scan_stitch: [llength [dict get $branches $branch]] flops on $branch"
}

# chain boundaries on the branches laid end to end; lengths differ by one flop at most
set ends {0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ends [expr {[lindex $ends end] + $total / $scan_chains + ($chain < $total % $scan_chains)}]
}

proc flop_x {inst} {
  lindex [$inst getLocation] 0
}

# a column walked up in rows of ten cell heights, alternating direction
proc walk {column dbu} {
  set row_height [expr {2.7 * $dbu}]
  set keyed {}
  foreach inst $column {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed {lindex $item 2}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# each branch is cut into columns by x, one for every chain that its stretch meets
set segments {}
set start 0
foreach branch $order {
  set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $branches $branch]]
  set end [expr {$start + [llength $by_x]}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {max($start, [lindex $ends $chain])}]
    set to [expr {min($end, [lindex $ends $chain+1])}]
    if {$from >= $to} continue
    set column [lrange $by_x [expr {$from - $start}] [expr {$to - $start - 1}]]
    dict lappend segments $chain [walk $column $dbu]
  }
  set start $end
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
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
# where a chain passes to another branch, a lock-up latch on the launching flop's clock
# holds the bit until that clock falls, because in shift mode the branches' arrivals
# differ by up to 107 ps at SS, about a flop's clock-to-output delay
set lockup_master [$db findMaster $scan_lockup_cell]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set last ""
  set flops 0
  set names {}
  foreach segment [dict get $segments $chain] {
    if {$last ne ""} {
      if {[distance $last [lindex $segment end]] < [distance $last [lindex $segment 0]]} {
        set segment [lreverse $segment]
      }
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[llength $names]"]
      $latch setOrient [$last getOrient]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set net [output_net $block $latch Q]
      incr lockups
    }
    foreach inst $segment {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    set last [lindex $segment end]
    incr flops [llength $segment]
    lappend names "[clock_branch [[$last findITerm CLK] getNet]] [llength $segment]"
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
  set count [expr {[llength $names] - 1}]
  puts "scan_stitch: chain $chain, $flops flops, $count lock-up [expr {$count == 1 ? "latch" : "latches"}] ([join $names {, }])"
}
puts "scan_stitch: $total flops on $scan_chains chains, $lockups lock-up latches"
global_connect
check_supplies $block

write_db $results/3_2_stitch.odb
