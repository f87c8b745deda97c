# 1:2 north-south, ADC side south, formatter north

# die and core, in um
set core_width 92.88
set core_height 185.76
set core_margin 2.16

# bands from the ADC side, up the height
set band_axis y
set band_names {south centre north}

# register files: lower-left corner in um and orientation; MY faces the pins east
# survivors stacked on the east edge about the core centre, facing the ACS; delay-line
# pair on the west edge across the centre and north bands, between its writer and its
# reader; history pair on the north edge above the tracker; FIFO in the north-east
# corner beside the formatter pins
# every halo edge falls inside a row, so that the rails next to it keep their vias up,
# and the clock root's row at 95.04 um passes whole between the two survivor pairs
set macro_places {
  u_detector.u_surv_ram0.u_macro  88.96   53.856 R0
  u_detector.u_surv_ram1.u_macro  88.96   75.456 R0
  u_detector.u_surv_ram2.u_macro  88.96   97.056 R0
  u_detector.u_surv_ram3.u_macro  88.96  118.656 R0
  u_levels.u_hist_ram0.u_macro    33.48  154.32 MY
  u_levels.u_hist_ram1.u_macro    55.34  154.32 R0
  u_delay.u_dly_ram0.u_macro       2.16  102.24  MY
  u_delay.u_dly_ram1.u_macro       2.16  131.664 MY
  u_output.u_fifo_ram.u_macro     86.68  154.32 R0
}

# pin channels between the pairs, west macro first
set macro_channels {
  {u_levels.u_hist_ram0.u_macro u_levels.u_hist_ram1.u_macro}
}

# pins: edge and span along it in um
# data enters south and leaves north beside the FIFO; ring, scan, clocks and reset west,
# the ring north of the delay-line pair
set pin_layer_horizontal M4
set pin_layer_vertical M5
set mid_x [expr {$core_margin + $core_width / 2}]
set mid_y [expr {$core_margin + $core_height / 2}]
set pin_regions [list \
  south [expr {$mid_x - 1}] [expr {$mid_x + 1}] {clk_1x} \
  south [expr {$mid_x - 12}] [expr {$mid_x + 12}] {adc_data[*] div_sync} \
  north [expr {86.68 - 20}] [expr {86.68 - 2}] {fmt_data[*] fmt_valid fmt_ready} \
  west [expr {$mid_y - 6}] [expr {$mid_y + 6}] {clk_scan rst_n scan_mode scan_en} \
  west [expr {$core_margin + 10}] [expr {$core_margin + 45}] {scan_in[*] scan_out[*]} \
  west [expr {159.664 + 2}] [expr {$core_margin + $core_height - 2}] \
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
