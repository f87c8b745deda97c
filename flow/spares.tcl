source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/3_2_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
# bands run from the ADC side along the outline's band axis
if {$band_axis eq "x"} {
  set core_start [$core xMin]
  set core_span [expr {[$core xMax] - [$core xMin]}]
} else {
  set core_start [$core yMin]
  set core_span [expr {[$core yMax] - [$core yMin]}]
}

# group contents
set contents {}
set kinds {}
foreach {master count} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      error "spares: $master is barred by the dont_use list ($pattern)"
    }
  }
  if {![regexp {^([A-Z]+[0-9]*)x} $master match kind]} {
    error "spares: no kind in the name $master"
  }
  set kind [string tolower $kind]
  for {set index 0} {$index < $count} {incr index} {
    dict incr kinds $kind
    lappend contents ${kind}_[expr {[dict get $kinds $kind] - 1}] $master
  }
}
lappend contents tielo [lindex $tie_low 0] tiehi [lindex $tie_high 0]

# rows and the sites that fixed cells, macros and blockages take
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]

set taken {}
proc take {y0 y1 x0 x1} {
  global taken row_ys row_height
  foreach y $row_ys {
    if {$y < $y1 && $y0 < $y + $row_height} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc free {y x0 x1} {
  global segments taken
  if {![dict exists $segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $segments $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# cells of a group go into its rows in turn, the widest first, to the shorter row
set layout {}
set widths [lrepeat $spare_group_rows 0]
foreach {name master} [lsort -stride 2 -index 1 -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
}}} $contents] {
  set row 0
  for {set index 1} {$index < $spare_group_rows} {incr index} {
    if {[lindex $widths $index] < [lindex $widths $row]} {
      set row $index
    }
  }
  lappend layout $name $master $row [lindex $widths $row]
  lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# a group's place: the nearest free block of sites to its anchor, inside the band
set reach_rows 40
set reach_sites 200
set offsets {}
for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
  for {set site -$reach_sites} {$site <= $reach_sites} {incr site} {
    lappend offsets [list [expr {hypot($row * $row_height, $site * $site_width)}] $row $site]
  }
}
set offsets [lsort -real -index 0 $offsets]

proc find_place {x y band_start band_end} {
  global offsets row_ys row_height site_width group_width spare_group_rows core_x0 reach_rows dbu band_axis
  set row [expr {int(round(($y - [lindex $row_ys 0]) / double($row_height)))}]
  set site [expr {int(round(($x - $group_width / 2 - $core_x0) / double($site_width)))}]
  foreach offset $offsets {
    set first [expr {$row + [lindex $offset 1]}]
    set last [expr {$first + $spare_group_rows - 1}]
    if {$first < 0 || $last >= [llength $row_ys]} continue
    set x0 [expr {$core_x0 + ($site + [lindex $offset 2]) * $site_width}]
    set x1 [expr {$x0 + $group_width}]
    if {$band_axis eq "x" && ($x0 < $band_start || $x1 > $band_end)} continue
    if {$band_axis eq "y" && ([lindex $row_ys $first] < $band_start || [lindex $row_ys $last] + $row_height > $band_end)} continue
    set clear 1
    foreach y [lrange $row_ys $first $last] {
      if {![free $y $x0 $x1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x0 $first]
    }
  }
  error [format "spares: no room for a group within %d rows of %.3f %.3f um" $reach_rows [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# the band's logic cut into one part a group, each of equal cell area
proc split_cells {cells parts} {
  if {$parts == 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set total [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  set first_parts [expr {$parts / 2}]
  set goal [expr {$total * $first_parts / double($parts)}]
  set sum 0
  set cut 0
  foreach cell $sorted {
    if {$sum >= $goal} break
    set sum [expr {$sum + [lindex $cell 2]}]
    incr cut
  }
  concat [split_cells [lrange $sorted 0 $cut-1] $first_parts] \
    [split_cells [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

proc anchor {cells} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y area
    set total [expr {$total + $area}]
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
  }
  set mean_x [expr {$sum_x / $total}]
  set mean_y [expr {$sum_y / $total}]
  set best ""
  foreach cell $cells {
    set distance [expr {hypot([lindex $cell 0] - $mean_x, [lindex $cell 1] - $mean_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $cell
      set nearest $distance
    }
  }
  lrange $best 0 1
}

# logic by band, as global placement left it
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed] || [string match TIE* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$band_axis eq "x" ? $x : $y}]
  for {set band 0} {$band < [llength $band_names]} {incr band} {
    if {$along < $core_start + round([lindex $band_edges $band+1] * $core_span)} break
  }
  dict lappend logic $band [list $x $y [expr {[$master getWidth] * [$master getHeight]}]]
}

# groups by band share, numbered from the ADC side
set group 0
set share_sum 0.0
for {set band 0} {$band < [llength $band_names]} {incr band} {
  set before [expr {round($spare_groups * $share_sum)}]
  set share_sum [expr {$share_sum + [lindex $spare_band_share $band]}]
  set count [expr {round($spare_groups * $share_sum) - $before}]
  if {$count == 0} continue
  set band_start [expr {$core_start + round([lindex $band_edges $band] * $core_span)}]
  set band_end [expr {$core_start + round([lindex $band_edges $band+1] * $core_span)}]
  set anchors [lmap part [split_cells [dict get $logic $band] $count] {anchor $part}]
  set anchors [lsort -integer -index 1 [lsort -integer -index 0 $anchors]]
  foreach point $anchors {
    lassign [find_place {*}$point $band_start $band_end] x0 first
    set prefix [format spare_g%02d $group]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set inputs {}
    foreach {name master row offset} $layout {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      set y [lindex $row_ys $first+$row]
      $inst setOrient [dict get $orients $y]
      $inst setLocation [expr {$x0 + $offset}] $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$name eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {$name eq "tiehi" && [$iterm isOutputSignal]} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }

    # inputs share the two tie cells in turn, so that each tie net stays short
    set index 0
    foreach iterm $inputs {
      $iterm connect [expr {$index % 2 ? $high : $low}]
      incr index
    }
    foreach y [lrange $row_ys $first [expr {$first + $spare_group_rows - 1}]] {
      dict lappend taken $y [list $x0 [expr {$x0 + $group_width}]]
    }
    puts [format "spares: %s in the %s band at %.3f %.3f um" $prefix [lindex $band_names $band] \
      [expr {$x0 / $dbu}] [expr {[lindex $row_ys $first] / $dbu}]]
    incr group
  }
  puts "spares: [lindex $band_names $band] band, $count groups"
}
if {$group != $spare_groups} {
  error "spares: $group groups placed, the settings give $spare_groups (band shares add up to $share_sum)"
}

# the spares, their tie cells and tie nets stay as placed and wired through every repair
set_dont_touch [get_cells spare_g*]
set_dont_touch [get_nets spare_g*]
global_connect
check_supplies $block
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    incr cells
    if {![$inst isDoNotTouch]} {
      error "spares: [$inst getName] is not dont_touch"
    }
  }
}
puts "spares: $group groups, $cells cells with their tie cells"

write_db $results/3_2_spares.odb
