# Yotei-DMAP flow settings

set design yotei_dmap
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/yotei_dmap"}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_256x34}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Slow corner views, unpacked under build/ by make
set lib_dir $build_dir/lib
set vt_flavors {LVT SLVT}
set cell_libs {}
foreach vt $vt_flavors {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS.lib
  }
}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out of the netlist. DFFHQx4 and DFFLQx4 have no scan twin, and
# the x1p and xp cells are the kit's hard-to-route sizes. Synthesis also
# leaves scan flops, clock gates and the larger DFFHQN to the later stages.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set synth_dont_use {SDF* ICG* DFFHQNx2_* DFFHQNx3_*}

# SLVT views are read but their cells held back until timing repair after
# the clock tree needs them. Their share must stay under 25%.
set fast_vt_cells *_ASAP7_75t_SL
set fast_vt_limit 0.25

# Cells that the flow places by name
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_flop SDFHx1_ASAP7_75t_L
set scan_flop_masters SDFH*
set plain_flop DFFHQNx1_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L

# Synthesis
set synth_clock_ps 941
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS.lib
set synth_logic_lib $lib_dir/asap7sc7p5t_LOGIC_LVT_SS.lib

# Floorplan: outline and columns, in um
set target_utilization 0.54
set aspect_ratio 1.5
set ingress_column_width 38.0
set middle_width 25.0
set egress_column_width 32.0
set east_strip_width 5.0
set egress_channel 10.0
set macro_halo 2.0
set ingress_orientation R0
set egress_lo_orientation MY
set egress_hi_orientation R0
set allowed_orientations {R0 MY}

# Pins
set pin_layer_side M4
set pin_layer_south M5
set pin_sides {
  west  {rx_*}
  east  {tx_lane* freq_*}
  south {apb_* pclk presetn tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out* clk rst_n}
}

# Routing
set min_routing_layer M1
set max_routing_layer M7
set min_clock_layer M4

# Taps, power grid and bumps
set tap_distance 25
set bump_pitch 50.0
set bump_pad 16.0
set supply_volts 0.63

# Placement
set place_density 0.62
set port_buffer_cell BUFx4_ASAP7_75t_L
# Inputs that take no port buffer: the clocks, which get their trees, and the
# mode straps, which hold one value in each mode
set unbuffered_inputs {clk pclk tck scan_en test_mode}
# Cells that count as an input port's buffer
set input_buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set scan_chains 16
