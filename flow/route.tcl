# Routing stage: global routing held to zero overflow, then detailed routing
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
load_closing_stage hold
free_test_straps
set report $build_dir/route/route.rpt
file delete $report

# Global routing stops the stage on any overflow
set_routing_layers -signal $route_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $route_bottom_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route $build_dir/route/corners.rpt
puts [cell_counts global_route]

# Repair on the parasitics of the global routes, which are longer than the
# placement's estimate, then route the nets that moved again
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt
# Setup repair keeps every buffer: removing one can take back the hold
# buffers that the hold stage put on the scan inputs in shift, a mode that
# this session does not time
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners global_route_repaired $build_dir/route/corners.rpt
puts [cell_counts global_route_repaired]

detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
set handle [open $report a]
puts $handle "detailed route: $violations violations"
close $handle
puts "route: $violations violations after detailed routing"

write_scan_chains $scan_chains $build_dir/route/$design.scan_chains
puts [cell_counts route]
save_stage route
