set top zanzibar_prml
set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set sdc_file $::env(SDC_FILE)

# libraries
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# floorplan, in um
set band_edges {0.0 0.28 0.68 1.0}
set band_max_utilization 0.60
set macro_halo 0.54

# taps
set tap_distance 25

# power grid rails
set rail_width 0.018

# outline: die, bands, register files, pins and supply straps
if {![info exists ::env(OUTLINE)]} {
  error "settings: no OUTLINE given"
}
set outline $::env(OUTLINE)
source flow/outline_$outline.tcl

# scan
set scan_chains 8
set scan_chain_spread 1
set scan_lockup_cell DLLx1_ASAP7_75t_R
set clock_generator u_clkgen
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# placement
set place_density 0.60
set place_seed 1

# port buffers
set test_clock_ports {clk_scan}
set test_clock_buffer BUFx4_ASAP7_75t_SL

# spare cells
# about 1% of the placed instances, in groups of 12 gates with a TIELO and a TIEHI each;
# the band shares follow each band's cell area in the placed design of release 1.0, from
# the ADC side on
set spare_groups 42
set spare_group_rows 2
set spare_band_share {0.34 0.44 0.22}
set spare_cells {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
}

# routing
# M1 holds the cells' pins only, because router wires and patches on M1 beside a pin's V0
# make the metal wider than the via there (V0.M1.AUX.3)
set min_routing_layer M2
set max_routing_layer M7
