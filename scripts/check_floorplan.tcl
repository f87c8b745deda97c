set def_file $::env(DEF)
set settings $::env(SETTINGS)
set platform_dir $::env(PLATFORM_DIR)
foreach name {RESULTS SDC_FILE} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source $settings

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# the outline's settings, read before the layout
foreach name {band_axis band_names band_edges band_max_utilization spare_band_share macro_places macro_channels
    pin_regions pin_layer_horizontal pin_layer_vertical} {
  if {![info exists $name]} {
    fail "settings: $settings gives no $name"
  }
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
if {$band_axis ni {x y}} {
  fail "bands: band axis $band_axis is neither x nor y"
}
if {[llength $band_edges] != [llength $band_names] + 1 || [llength $spare_band_share] != [llength $band_names]} {
  fail "bands: [llength $band_names] bands with [llength $band_edges] edges and [llength $spare_band_share] spare shares"
}
if {[llength $macro_places] % 4 || [llength $pin_regions] % 4} {
  fail "settings: macro_places and pin_regions take four fields an entry"
}
foreach {edge from to patterns} $pin_regions {
  if {$edge ni {west east south north} || !([string is double -strict $from] && [string is double -strict $to] && $from < $to)} {
    fail "pins: region $edge $from $to ([join $patterns { }]) wants a compass edge and a span from low to high"
  }
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}

# a routed layout: fillers take no part, the band bar of the placed database is reported only,
# and spare gates may be in use, each with its output driving logic and no input open
set final_layout [expr {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT) eq "1"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# routing layers
if {$max_routing_layer ne "M7"} {
  fail "routing: top signal layer is $max_routing_layer, not M7"
} elseif {![regexp {^M[1-7]$} $min_routing_layer]} {
  fail "routing: bottom signal layer $min_routing_layer lies outside M1 to M7"
} else {
  pass "routing: signal layers $min_routing_layer to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M[1-7]$} $layer]} {
        fail "routing: pin [$bterm getName] is on $layer"
      }
    }
  }
}

# macros: places of the settings
set before $failures
if {[llength $macros] != [llength $macro_places] / 4} {
  fail "macros: [llength $macros] register files in the layout, the settings place [expr {[llength $macro_places] / 4}]"
}
foreach {name x y orient} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    fail "macro $name: not in the layout"
    continue
  }
  lassign [box_of $inst] x0 y0
  if {$x0 != round($x * $dbu) || $y0 != round($y * $dbu) || [$inst getOrient] ne $orient} {
    fail [format "macro %s: at %.3f %.3f um in %s, the settings give %.3f %.3f um in %s" $name \
      [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [$inst getOrient] $x $y $orient]
  }
}
if {$failures == $before} {
  pass "macros: [llength $macros] at the places of the settings"
}

# macros: orientation, flush edges and the side their pins face
set pin_side {}
set flush_edges {}
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    fail "macro $name: orientation $orient, only R0 and MY keep its pins on a vertical side"
    dict set pin_side $name none
    continue
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set side [expr {$mean < ($x0 + $x1) / 2.0 ? "west" : "east"}]
  set drawn [expr {$orient eq "R0" ? "west" : "east"}]
  if {$side ne $drawn} {
    fail "macro $name: signal pins face $side, the LEF gives $drawn for $orient"
  }
  dict set pin_side $name $side
  set flush {}
  foreach {edge flush_with} [list west [expr {$x0 == [$core xMin]}] east [expr {$x1 == [$core xMax]}] \
      south [expr {$y0 == [$core yMin]}] north [expr {$y1 == [$core yMax]}]] {
    if {$flush_with} {
      lappend flush $edge
    }
  }
  dict set flush_edges $name $flush
  if {$side in $flush} {
    fail "macro $name: its pins face the core edge"
  }
  if {[llength $flush] == 0} {
    fail "macro $name: not flush with a core edge"
  }
}
if {$failures == $before} {
  pass "macros: [llength $macros] checked for orientation, pin side and edge"
}

# pairs: a macro on the east or west core edge faces the core alone, and every other one
# faces a partner level with it across a channel that only their logic uses
set channels {}
set paired 0
set alone 0
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set side [dict get $pin_side $name]
  if {$side eq "none"} continue
  set flush [dict get $flush_edges $name]
  if {"west" in $flush && $side eq "east" || "east" in $flush && $side eq "west"} {
    incr alone
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set partner ""
  foreach other $macros {
    if {[dict get $pin_side [$other getName]] eq "none"} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 != $y0 || $oy1 != $y1} continue
    if {$side eq "east" && $ox0 > $x1} {
      set gap [expr {$ox0 - $x1}]
    } elseif {$side eq "west" && $ox1 < $x0} {
      set gap [expr {$x0 - $ox1}]
    } else {
      continue
    }
    if {$partner eq "" || $gap < $nearest} {
      set partner $other
      set nearest $gap
    }
  }
  if {$partner eq "" || [dict get $pin_side [$partner getName]] eq $side} {
    fail "macro $name: no partner faces its pins"
    continue
  }
  incr paired
  if {$side eq "east"} {
    lappend channels [list $name [$partner getName] [list $x1 $y0 [lindex [box_of $partner] 0] $y1]]
  }
}
set listed [lmap pair $macro_channels {join $pair " - "}]
set faced [lmap channel $channels {join [lrange $channel 0 1] " - "}]
foreach channel $faced {
  if {$channel ni $listed} {
    fail "channel $channel: not among the settings' macro_channels"
  }
}
foreach channel $listed {
  if {$channel ni $faced} {
    fail "channel $channel: in the settings' macro_channels, but no such pair faces across it"
  }
}
if {$failures == $before} {
  pass "macros: $paired in pairs, $alone alone on the east or west core edge facing the core"
}

foreach channel $channels {
  lassign $channel west east box
  # the pair's own nets, and those of the cells up to two steps from its pins
  set frontier {}
  foreach name [list $west $east] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend frontier $net
      }
    }
  }
  set own {}
  for {set step 0} {$step < 3} {incr step} {
    set next_frontier {}
    foreach net $frontier {
      if {[dict exists $own [$net getName]] || [$net getITermCount] > 64} continue
      dict set own [$net getName] 1
      if {$step == 2} continue
      foreach iterm [$net getITerms] {
        foreach neighbour [[$iterm getInst] getITerms] {
          set next [$neighbour getNet]
          if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} {
            lappend next_frontier $next
          }
        }
      }
    }
    set frontier $next_frontier
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlap [box_of $blockage] $box] >= [overlap $box $box]} {
      set soft 1
    }
  }
  if {!$soft} {
    fail "channel $west - $east: no soft blockage covers it"
  }
  set strangers 0
  foreach inst $cells {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[overlap [box_of $inst] $box] == 0} continue
    set related 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $own [$net getName]]} {
        set related 1
      }
    }
    if {!$related} {
      incr strangers
      if {$strangers <= 5} {
        puts "  [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if {$strangers > 0} {
    fail "channel $west - $east: $strangers cells that do not serve the pair"
  } else {
    pass "channel $west - $east: clear"
  }
}

# halos
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $cells {
    if {[[$cell getMaster] getType] ne "CORE"} continue
    if {[overlap [box_of $cell] $keep_out] > 0} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "halos: $intruders cells inside a macro halo"
} else {
  pass "halos: clear"
}

# band utilization along the band axis, from the ADC side
if {$band_axis eq "x"} {
  set core_start [$core xMin]
  set core_span [expr {[$core xMax] - [$core xMin]}]
} else {
  set core_start [$core yMin]
  set core_span [expr {[$core yMax] - [$core yMin]}]
}

proc band_box {band} {
  global band_axis band_edges core core_start core_span
  set from [expr {$core_start + round([lindex $band_edges $band] * $core_span)}]
  set to [expr {$core_start + round([lindex $band_edges $band+1] * $core_span)}]
  if {$band_axis eq "x"} {
    return [list $from [$core yMin] $to [$core yMax]]
  }
  list [$core xMin] $from [$core xMax] $to
}

proc band_of {x y} {
  global band_names band_edges band_axis core_start core_span
  set along [expr {$band_axis eq "x" ? $x : $y}]
  for {set band 0} {$band < [llength $band_names] - 1} {incr band} {
    if {$along < $core_start + round([lindex $band_edges $band+1] * $core_span)} break
  }
  return $band
}

for {set band 0} {$band < [llength $band_names]} {incr band} {
  set name [lindex $band_names $band]
  set box [band_box $band]
  set free [overlap $box $box]
  foreach inst $macros {
    set free [expr {$free - [overlap [box_of $inst] $box]}]
  }
  set used 0.0
  foreach inst $cells {
    if {$final_layout && [string match FILLER* [[$inst getMaster] getName]]} continue
    set used [expr {$used + [overlap [box_of $inst] $box]}]
  }
  set utilization [expr {$used / $free}]
  set line [format "band %s: utilization %.1f%%" $name [expr {100 * $utilization}]]
  if {$final_layout} {
    puts "note $line in the routed layout, fillers aside; the [expr {100 * $band_max_utilization}]% bar is for the placed database"
  } elseif {$utilization > $band_max_utilization} {
    fail "$line, above [expr {100 * $band_max_utilization}]%"
  } else {
    pass $line
  }
}

# pins: edge, layer and span of each port's region
proc edge_of {box die} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# port patterns match as the timer's do: * and ? are wild, brackets are bus brackets
proc port_matches {pattern name} {
  string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name
}

set edge_layers [list west $pin_layer_horizontal east $pin_layer_horizontal \
  south $pin_layer_vertical north $pin_layer_vertical]
set region_count [expr {[llength $pin_regions] / 4}]
set region_ports [lrepeat $region_count 0]
set region_faults [lrepeat $region_count 0]
set before $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set regions {}
  set index 0
  foreach {edge from to patterns} $pin_regions {
    foreach pattern $patterns {
      if {[port_matches $pattern $name]} {
        lappend regions $index
        break
      }
    }
    incr index
  }
  if {[llength $regions] != 1} {
    fail "pins: $name lies in [llength $regions] pin regions of the settings, not one"
    continue
  }
  set region [lindex $regions 0]
  lset region_ports $region [expr {[lindex $region_ports $region] + 1}]
  lassign [lrange $pin_regions [expr {4 * $region}] [expr {4 * $region + 2}]] wanted from to
  set layer [dict get $edge_layers $wanted]
  set faults 0
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name has no pin shape"
    incr faults
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set edge [edge_of $box $die]
    if {$edge ne $wanted} {
      fail "pins: $name is on the $edge edge, not $wanted"
      incr faults
      continue
    }
    set inside [dict get [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] $edge]
    if {$inside != 0} {
      fail [format "pins: %s stands %.3f um inside the die, off the %s edge" $name [expr {$inside / $dbu}] $edge]
      incr faults
    }
    foreach shape [$pin getBoxes] {
      set shape_layer [[$shape getTechLayer] getName]
      if {$shape_layer ne $layer} {
        fail "pins: $name is on $shape_layer, the $edge edge takes $layer"
        incr faults
      }
    }
    # the pin's track, not its shape, keeps within the region: a shape on the last track
    # stands out by half its width
    if {$edge in {west east}} {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    if {$along < round($from * $dbu) || $along > round($to * $dbu)} {
      fail [format "pins: %s at %.3f um along the %s edge, outside its region %.3f to %.3f um" \
        $name [expr {$along / $dbu}] $edge $from $to]
      incr faults
    }
  }
  if {$faults} {
    lset region_faults $region 1
  }
}
set index 0
foreach {edge from to patterns} $pin_regions {
  set count [lindex $region_ports $index]
  if {$count == 0} {
    fail [format "pins: no port in the %s region %.3f to %.3f um (%s)" $edge $from $to [join $patterns { }]]
  } elseif {![lindex $region_faults $index]} {
    pass [format "pins: %d on the %s edge, %.3f to %.3f um, on %s: %s" $count $edge $from $to \
      [dict get $edge_layers $edge] [join $patterns { }]]
  }
  incr index
}
if {$failures == $before} {
  pass "pins: every port on its edge, layer and span"
}

# scan chains
# the clock branch of a register, traced through buffers, inverters and the clock gates
# outside the clock generator to the generator's test mux or gate
proc clock_root {net} {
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
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

proc branch_of {inst} {
  global root_of
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of [$net getName]]} {
    dict set root_of [$net getName] [clock_root $net]
  }
  dict get $root_of [$net getName]
}

# the flop, lock-up latch or port that drives a scan input, through the buffers and
# inverters of repair
proc scan_source {net} {
  while 1 {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[string match DLL* $master]} {
      return [list latch $inst]
    }
    if {![regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      return [list cell $inst]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set chained {}
set root_of {}
set lengths {}
set chained_flops 0
set chained_latches 0
set scan_flops 0
set latches 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DLL* $master]} {
    incr latches
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [scan_source [$port getNet]]
  set path {}
  set broken 0
  while {[lindex $source 0] in {flop latch}} {
    lassign $source kind inst
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $chain: [$inst getName] is in two chains"
      set broken 1
      break
    }
    dict set chained [$inst getName] $chain
    lappend path $source
    set pin [expr {$kind eq "flop" ? "SI" : "D"}]
    set source [scan_source [[$inst findITerm $pin] getNet]]
  }
  if {$broken} continue
  if {$source ne [list port "scan_in\[$chain\]"]} {
    fail "chain $chain: traced back [llength $path] flops and latches from scan_out\[$chain\] to $source, not scan_in\[$chain\]"
    continue
  }

  # every change of branch passes one lock-up latch on the launching branch
  set before $failures
  set length 0
  set lockups 0
  set previous ""
  set pending {}
  set roots {}
  foreach item [lreverse $path] {
    lassign $item kind inst
    if {$kind eq "latch"} {
      lappend pending $inst
      incr lockups
      continue
    }
    incr length
    set root [branch_of $inst]
    if {$previous eq ""} {
      foreach latch $pending {
        fail "chain $chain: lock-up latch [$latch getName] ahead of the first flop"
      }
    } elseif {$root eq [branch_of $previous]} {
      foreach latch $pending {
        fail "chain $chain: lock-up latch [$latch getName] between two flops on $root"
      }
    } elseif {[llength $pending] == 0} {
      fail "chain $chain: [$previous getName] on [branch_of $previous] feeds [$inst getName] on $root without a lock-up latch"
    } elseif {[llength $pending] > 1} {
      fail "chain $chain: [$previous getName] feeds [$inst getName] through [llength $pending] lock-up latches"
    } elseif {[branch_of [lindex $pending 0]] ne [branch_of $previous]} {
      fail "chain $chain: lock-up latch [[lindex $pending 0] getName] is on [branch_of [lindex $pending 0]], not on the launching branch [branch_of $previous]"
    }
    if {$root ni $roots} {
      lappend roots $root
    }
    set previous $inst
    set pending {}
  }
  foreach latch $pending {
    fail "chain $chain: lock-up latch [$latch getName] after the last flop"
  }
  incr chained_flops $length
  incr chained_latches $lockups
  if {$failures == $before} {
    pass "chain $chain: $length flops on [join $roots {, }], $lockups lock-up [expr {$lockups == 1 ? "latch" : "latches"}]"
    dict set lengths $chain $length
  }
}
if {[dict size $lengths] == $scan_chains} {
  set sorted [lsort -integer [dict values $lengths]]
  set line "chains: [lindex $sorted 0] to [lindex $sorted end] flops a chain"
  if {[lindex $sorted end] - [lindex $sorted 0] > $scan_chain_spread} {
    fail "$line, more than $scan_chain_spread apart"
  } else {
    pass $line
  }
}
if {$chained_flops != $scan_flops} {
  fail "chains: $chained_flops of $scan_flops scan flops are chained"
} else {
  pass "chains: all $scan_flops scan flops chained"
}
if {$chained_latches != $latches} {
  fail "chains: $chained_latches of $latches negative-level latches are lock-up latches of a chain"
}
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *u_stage? [$inst getName]]} {
    fail "chains: [$inst getName] is a flop without scan"
  }
}

# spare groups: whole, inputs on their own tie cells, outputs free, clear of macros and blockages
set contents {}
set kinds {}
foreach {master count} $spare_cells {
  regexp {^([A-Z]+[0-9]*)x} $master match kind
  set kind [string tolower $kind]
  for {set index 0} {$index < $count} {incr index} {
    dict incr kinds $kind
    lappend contents ${kind}_[expr {[dict get $kinds $kind] - 1}] $master
  }
}
set ties [list tielo [lindex $tie_low 0] tiehi [lindex $tie_high 0]]

set keep_out {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keep_out "[$inst getName] or its halo" \
    [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
  lappend keep_out [expr {[$blockage isSoft] ? "a channel" : "a blockage"}] [box_of $blockage]
}

set spares {}
set used_spares {}
set spares_left 0
foreach inst $cells {
  if {[string match spare* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

set before $failures
set known {}
set band_groups [lrepeat [llength $band_names] 0]
set band_gates [lrepeat [llength $band_names] 0]
set band_ties [lrepeat [llength $band_names] 0]
set places {}
for {set group 0} {$group < $spare_groups} {incr group} {
  set prefix [format spare_g%02d $group]
  set found {}
  set missing {}
  foreach {name master} [concat $contents $ties] {
    dict set known ${prefix}_$name 1
    if {![dict exists $spares ${prefix}_$name]} {
      lappend missing ${prefix}_$name
      continue
    }
    set inst [dict get $spares ${prefix}_$name]
    if {[[$inst getMaster] getName] ne $master} {
      fail "spares: ${prefix}_$name is a [[$inst getMaster] getName], not a $master"
    }
    lappend found $name $inst
  }
  if {[dict size $found] == 0} {
    fail "spares: group $prefix is missing"
    continue
  }
  if {[llength $missing] > 0} {
    fail "spares: group $prefix is incomplete, without [join $missing {, }]"
  }

  # tie nets: driven by their tie cell alone, and reaching no cell outside the group
  set tie_nets {}
  foreach name {tielo tiehi} {
    if {![dict exists $found $name]} continue
    foreach iterm [[dict get $found $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      lappend tie_nets [$net getName]
      set drivers [lmap port [$net getBTerms] {$port getName}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
        if {![string match ${prefix}_* [[$other getInst] getName]]} {
          fail "spares: tie net [$net getName] of $prefix reaches [[$other getInst] getName]"
        }
      }
      if {[llength $drivers] != 1} {
        fail "spares: tie net [$net getName] of $prefix is driven by [join $drivers {, }]"
      }
    }
  }

  # gates: each input on a tie net of the group, each output unconnected
  foreach {name inst} $found {
    if {$name in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          if {$final_layout} {
            lappend used_spares [$inst getName]
          } else {
            fail "spares: output $pin drives [$net getName]"
          }
        }
      }
    }
    set in_use [expr {[$inst getName] in $used_spares}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "spares: input $pin is open"
      } elseif {!$in_use && [$net getName] ni $tie_nets} {
        fail "spares: input $pin is on [$net getName], not on a tie net of $prefix"
      }
    }
    if {!$in_use} {
      incr spares_left
    }
  }

  # place
  set sum_x 0.0
  set sum_y 0.0
  foreach {name inst} $found {
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    if {![$inst isPlaced]} {
      fail "spares: [$inst getName] is not placed"
      continue
    }
    foreach {what box} $keep_out {
      if {[overlap [box_of $inst] $box] > 0} {
        fail [format "spares: %s at %.3f %.3f um lies on %s" [$inst getName] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $what]
      }
    }
  }
  set x [expr {$sum_x / [dict size $found]}]
  set y [expr {$sum_y / [dict size $found]}]
  set band [band_of $x $y]
  lset band_groups $band [expr {[lindex $band_groups $band] + 1}]
  foreach {name inst} $found {
    if {$name in {tielo tiehi}} {
      lset band_ties $band [expr {[lindex $band_ties $band] + 1}]
    } else {
      lset band_gates $band [expr {[lindex $band_gates $band] + 1}]
    }
  }
  lappend places [format "%s %-6s %8.3f %8.3f" $prefix [lindex $band_names $band] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach name [dict keys $spares] {
  if {![dict exists $known $name]} {
    fail "spares: $name belongs to no group of the settings"
  }
}

# groups by band against the settings, beside each band's share of the logic area
set logic_area [lrepeat [llength $band_names] 0.0]
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare* [$inst getName]] || [$master getName] eq $tap_cell} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set band [band_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  lset logic_area $band [expr {[lindex $logic_area $band] + double($x1 - $x0) * ($y1 - $y0)}]
}
set total_area [tcl::mathop::+ {*}$logic_area]
set share_sum 0.0
for {set band 0} {$band < [llength $band_names]} {incr band} {
  set name [lindex $band_names $band]
  set wanted [expr {round($spare_groups * ($share_sum + [lindex $spare_band_share $band])) - round($spare_groups * $share_sum)}]
  set share_sum [expr {$share_sum + [lindex $spare_band_share $band]}]
  set line [format "spares: band %s %d groups, %d gates and %d ties, %.1f%% of the groups for %.1f%% of the logic area" \
    $name [lindex $band_groups $band] [lindex $band_gates $band] [lindex $band_ties $band] \
    [expr {100.0 * [lindex $band_groups $band] / $spare_groups}] [expr {100.0 * [lindex $logic_area $band] / $total_area}]]
  if {[lindex $band_groups $band] != $wanted} {
    fail "$line, the settings give $wanted groups"
  } else {
    pass $line
  }
}
if {$failures == $before} {
  pass "spares: $spare_groups groups whole, tied and clear, [dict size $spares] cells"
}

# share of the placed instances, fill and taps aside; about 1% is read as a share that
# rounds to 1%, from 0.5% up to 1.5%
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $tap_cell && ![string match FILLER* $master]} {
    incr placed
  }
}
set gates [tcl::mathop::+ {*}$band_gates]
set share [expr {100.0 * $gates / $placed}]
set line [format "spares: %d gates, %.1f%% of %d placed instances" $gates $share $placed]
if {round($share) != 1} {
  fail "$line, not about 1%"
} else {
  pass $line
}
if {$final_layout} {
  puts "spares in use: [llength $used_spares], left: $spares_left"
  foreach name [lsort $used_spares] {
    puts "  in use: $name"
  }
}
puts "spare group places (centre, um):"
foreach line $places {
  puts "  $line"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
