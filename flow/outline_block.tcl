# 2:1 east-west, ADC side west, formatter east

# die and core, in um
set core_width 185.76
set core_height 92.88
set core_margin 2.16

# bands from the ADC side, across the width
set band_axis x
set band_names {west centre east}

# register files: lower-left corner in um and orientation; MY faces the pins east
# survivors on the north edge of the centre band about the core centre, the two pairs
# 4.32 um apart so that the router keeps the middle files' obstructions apart, history pair
# on the north edge of the east band, delay-line pair on its south edge, FIFO in the
# north-east corner
set macro_places {
  u_detector.u_surv_ram0.u_macro  70.676  78.24 MY
  u_detector.u_surv_ram1.u_macro  86.80   78.24 R0
  u_detector.u_surv_ram2.u_macro  97.20   78.24 MY
  u_detector.u_surv_ram3.u_macro 113.324  78.24 R0
  u_levels.u_hist_ram0.u_macro   129.557  61.44 MY
  u_levels.u_hist_ram1.u_macro   151.417  61.44 R0
  u_delay.u_dly_ram0.u_macro     129.557   2.16 MY
  u_delay.u_dly_ram1.u_macro     151.417   2.16 R0
  u_output.u_fifo_ram.u_macro    179.56   61.44 R0
}

# pin channels between the pairs, west macro first
set macro_channels {
  {u_detector.u_surv_ram0.u_macro u_detector.u_surv_ram1.u_macro}
  {u_detector.u_surv_ram2.u_macro u_detector.u_surv_ram3.u_macro}
  {u_levels.u_hist_ram0.u_macro u_levels.u_hist_ram1.u_macro}
  {u_delay.u_dly_ram0.u_macro u_delay.u_dly_ram1.u_macro}
}

# pins: edge and span along it in um
# data enters west and leaves east below the FIFO; ring, scan, clocks and reset south,
# the ring east of the delay-line pair
set pin_layer_horizontal M4
set pin_layer_vertical M5
set mid_x [expr {$core_margin + $core_width / 2}]
set mid_y [expr {$core_margin + $core_height / 2}]
set pin_regions [list \
  west [expr {$mid_y - 1}] [expr {$mid_y + 1}] {clk_1x} \
  west [expr {$mid_y - 12}] [expr {$mid_y + 12}] {adc_data[*] div_sync} \
  east [expr {61.44 - 20}] [expr {61.44 - 2}] {fmt_data[*] fmt_valid fmt_ready} \
  south [expr {$mid_x - 6}] [expr {$mid_x + 6}] {clk_scan rst_n scan_mode scan_en} \
  south [expr {$core_margin + 10}] [expr {$core_margin + 45}] {scan_in[*] scan_out[*]} \
  south [expr {159.777 + 2}] [expr {$core_margin + $core_width - 2}] \
    {clk_ring ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}]

# supply straps: width and pitch in um
set m5_strap_width 0.12
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 8.64
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set m8_strap_width 1.6
set m8_strap_pitch 10.8
