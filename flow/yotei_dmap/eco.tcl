# Yotei-DMAP settings and repairs of the ECO stage

# shift keeps its straps, because the crossings that it mends are timed
# only with the tester's clocks in phase
set eco_strapped_modes {shift}
# The stage mends what the flow's own reading of the routed wires shows as
# missed. Setup is mended to zero slack. Hold is mended to the block's hold
# margin of 6 ps beyond the clock uncertainty (the specification, sizes and
# margins), which the chip's flat timing needs, plus 2 ps for what sign-off
# may read differently: in the release run of v1.1 the flow's reading after
# this stage equalled sign-off's to 0.1 ps at SS and FF (8.8 and 2.3 ps),
# and the typical corner is now timed here as well. Each detailed route of
# this block takes over half an hour, however small the change.
set eco_setup_margin 0
set eco_hold_margin 8
set eco_slew_margin 5
set eco_padding_sites 1

proc eco_repair {mode} {
  global eco_setup_margin eco_hold_margin eco_slew_margin repair_utilization
  if {$mode eq "tap"} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    # No buffer is removed: the hold buffers of the shift session serve a
    # mode that this session does not time. In the run of 44acd3d the setup
    # repair of the route stage took out those on the scan inputs (the
    # at-speed bound into the pclk flops went from -4.8 to +59.8 ps), and
    # shift hold there is timed again only by this stage.
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
}
