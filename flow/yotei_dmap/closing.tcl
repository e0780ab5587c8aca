# Yotei-DMAP settings from the clock tree on

# Corners: slow for setup, fast for hold. The SRAMs have only a typical view,
# which every corner reads.
proc corner_lib_dict {corners} {
  global vt_flavors lib_dir macro_masters
  set found {}
  foreach {corner suffix} $corners {
    set libs {}
    foreach vt $vt_flavors {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_$suffix.lib
      }
    }
    foreach master $macro_masters {
      lappend libs $lib_dir/$master[expr {$suffix eq "SS" ? "" : "_$suffix"}].lib
    }
    dict set found $corner $libs
  }
  return $found
}
set corners {slow SS fast FF}
set corner_libs [corner_lib_dict $corners]
# The stages on the routed database (ECO and threshold swap) time the
# typical corner too, because sign-off judges hold there and its hold is not
# always between the other two: in the release run of v1.1, scan_in[10] to
# apb_prdata[8]_reg held +7.0 ps at SS, +3.3 ps at FF and +1.0 ps at TT.
set routed_corner_libs [corner_lib_dict {slow SS typical TT fast FF}]

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set signal_wire_layer M3
set sram_clock_pin clk
set sram_clock_hang 1
set sram_clock_delay -60e-12
set sram_delay_cell BUFx2_ASAP7_75t_L
set sram_delay_cells_max 4
set sram_delay_tolerance 15e-12
set sram_net_choices 10
set sram_branch_cell BUFx12_ASAP7_75t_L
set sram_branch_delay 18e-12
set sram_branch_wire_delay 0.5e-12
set sram_feeds_timed 3
set clock_buffer_strong BUFx16f_ASAP7_75t_L
set clock_slew_target 50e-12
# Sinks of a slow clock pin's leaf that lie farther than this from its driver
# get a clock buffer of their own
set clock_split_um 40
set gate_group_hang 1
set gate_group_tolerance 15e-12
set gate_group_passes 2
set port_register_hang 1
set port_inputs {rx_data rx_valid rx_sof}
set port_resets {rst_n presetn}
set port_outputs {rx_ready tx_lane0_data tx_lane1_data tx_lane2_data tx_lane3_data tx_lane_valid freq_word freq_update}
set port_register_tolerance 12e-12
set port_net_choices 12
set port_delay_cell BUFx4_ASAP7_75t_L
set port_delay_cells_max 8
set pclk_delay_cell BUFx4_ASAP7_75t_L
set pclk_delay_cells_max 24
set pclk_delay_tolerance 10e-12

# Timing repair. The hold margin of the stages before routing is judged on
# placement parasitics; the routed stages have their own
# ($eco_hold_margin).
set setup_margin 0
set hold_margin 10
set repair_utilization 80

# Routing. Signal wires start on M2, because M1 holds the cells' pins and
# wires there take away their access points.
set route_bottom_layer M2
set routing_adjustment 0.25
set detail_route_iterations 64
# Slew and load margin of the repair at global route, in percent, because
# the extracted wires load the nets more than the global routes do. A margin
# of 15 left 19 pins up to 331 ps against 320 ps at the slow corner after
# detailed routing in the run of 3778e5e.
set route_slew_margin 30
# Filler of both flavors, because a gap beside an SLVT cell takes SLVT filler
set filler_cells {}
foreach vt {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$vt
  }
}

# Layout
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
