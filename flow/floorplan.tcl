source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$ram.lef
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $sdc_file

# outline and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# register files, found by the names that the settings give
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr found
  }
}
if {$found != [llength $macro_places] / 4} {
  error "floorplan: $found register files in the netlist, the settings place [expr {[llength $macro_places] / 4}]"
}
foreach {name x y orient} $macro_places {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no register file $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
check_macros $block

# clock root: the clk_1x test mux and the clock gates of clk_h and clk_q stand side by
# side in the row at the core centre, fixed so that placement keeps the root there
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {round(($core_x0 + $core_width / 2) * $dbu)}]
set x [expr {$x - $x % $site_width}]
set y [expr {round(($core_y0 + $core_height / 2) * $dbu)}]
set y [expr {$y - ($y - round($core_y0 * $dbu)) % (2 * $row_height)}]
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.(u_gate_h|u_gate_q|u_mux_1x)\.} [$inst getName]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] != 3} {
  error "floorplan: expected the clk_1x test mux and two clock gates in u_clkgen, found [llength $root_cells]"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells] {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# halos, and soft blockages in the pin channels
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# a pair's channel: the rows between the west macro's pins and the east one's
foreach pair $macro_channels {
  set west_box [[$block findInst [lindex $pair 0]] getBBox]
  set east_box [[$block findInst [lindex $pair 1]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
foreach {edge from to pins} $pin_regions {
  set side [dict get {west left east right south bottom north top} $edge]
  set_io_pin_constraint -pin_names $pins -region $side:$from-$to
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $results/2_1_floorplan.odb
