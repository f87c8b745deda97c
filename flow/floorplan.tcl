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

# macros
set block [ord::get_db_block]
proc macros_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width {block name} {
  expr {[[[$block findInst $name] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}
}

proc macro_height {block name} {
  expr {[[[$block findInst $name] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}
}

# a pair stands pin side to pin side: the west macro mirrored (pins east), the east
# one as drawn (pins west), with the channel between them.
proc place_pair {block west east x y channel} {
  set width [macro_width $block $west]
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  return [expr {$x + 2 * $width + $channel}]
}

set survivors [macros_named $block u_detector*u_surv_ram*]
set history [macros_named $block u_levels*u_hist_ram*]
set delay [macros_named $block u_delay*u_dly_ram*]
set fifo [macros_named $block u_output*u_fifo_ram*]
if {[llength $survivors] != 4 || [llength $history] != 2 || [llength $delay] != 2 || [llength $fifo] != 1} {
  error "floorplan: expected 4 survivor, 2 history, 2 delay and 1 FIFO macro, found $survivors $history $delay $fifo"
}

# survivor RAMs on the north edge of the centre band, two pairs back to back about the core centre
set survivor_width [expr {4 * [macro_width $block [lindex $survivors 0]] + 2 * $channel_32x46}]
set x [expr {$core_x0 + ($core_width - $survivor_width) / 2}]
set y [expr {$core_y1 - [macro_height $block [lindex $survivors 0]]}]
set x [place_pair $block [lindex $survivors 0] [lindex $survivors 1] $x $y $channel_32x46]
place_pair $block [lindex $survivors 2] [lindex $survivors 3] $x $y $channel_32x46

# history RAMs on the north edge of the east band, beside the detector
set east_x0 [expr {$core_x0 + [lindex $band_edges 2] * $core_width + 2 * $macro_halo}]
set y [expr {$core_y1 - [macro_height $block [lindex $history 0]]}]
place_pair $block [lindex $history 0] [lindex $history 1] $east_x0 $y $channel_128x64

# delay-line RAMs on the south edge of the east band
place_pair $block [lindex $delay 0] [lindex $delay 1] $east_x0 $core_y0 $channel_64x64

# FIFO RAM in the north-east corner, pins facing the core
set x [expr {$core_x1 - [macro_width $block $fifo]}]
set y [expr {$core_y1 - [macro_height $block $fifo]}]
place_macro -macro_name $fifo -location [list $x $y] -orientation R0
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

proc channel_blockage {block west east} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
channel_blockage $block [lindex $survivors 0] [lindex $survivors 1]
channel_blockage $block [lindex $survivors 2] [lindex $survivors 3]
channel_blockage $block [lindex $history 0] [lindex $history 1]
channel_blockage $block [lindex $delay 0] [lindex $delay 1]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: data flows in from the west and out to the east, the rest on the south edge
set die_height [expr {$core_y1 + $core_margin}]
set die_mid_x [expr {$core_x0 + $core_width / 2}]
set die_mid_y [expr {$core_y0 + $core_height / 2}]
set_io_pin_constraint -pin_names {clk_1x} \
  -region left:[expr {$die_mid_y - 1}]-[expr {$die_mid_y + 1}]
set_io_pin_constraint -pin_names {adc_data[*] div_sync} \
  -region left:[expr {$die_mid_y - 12}]-[expr {$die_mid_y + 12}]
set fifo_y0 [expr {[[[$block findInst $fifo] getBBox] yMin] / double($dbu)}]
set_io_pin_constraint -pin_names {fmt_data[*] fmt_valid fmt_ready} \
  -region right:[expr {$fifo_y0 - 20}]-[expr {$fifo_y0 - 2}]
set_io_pin_constraint -pin_names {clk_scan rst_n scan_mode scan_en} \
  -region bottom:[expr {$die_mid_x - 6}]-[expr {$die_mid_x + 6}]
set_io_pin_constraint -pin_names {scan_in[*] scan_out[*]} \
  -region bottom:[expr {$core_x0 + 10}]-[expr {$core_x0 + 45}]
# the ring pins stand east of the delay-line pair, clear of its channel
set ring_x0 [expr {[[[$block findInst [lindex $delay 1]] getBBox] xMax] / double($dbu) + 2}]
set_io_pin_constraint -pin_names {clk_ring ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid} \
  -region bottom:$ring_x0-[expr {$core_x1 - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $results/2_1_floorplan.odb
