# Yotei-DMAP settings and repairs of the ECO stage

# shift keeps its straps, because the crossings that it mends are timed
# only with the tester's clocks in phase
set eco_strapped_modes {shift}
set eco_setup_margin 5
set eco_hold_margin 5
set eco_route_attempts 3
set eco_padding_sites 1
set eco_room_um 3
set eco_room_sites 4

proc eco_repair {mode} {
  global eco_setup_margin eco_hold_margin repair_utilization route_slew_margin
  if {$mode eq "tap"} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
}
