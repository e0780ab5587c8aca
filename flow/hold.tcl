# Hold repair in one scan test mode ($::env(MODE)), on the database of the
# stage named by $::env(HOLD_SOURCE). The clock tree stage repairs in tap
# mode, where the scan clocks are unrelated and the resets are not timed, so
# the hold checks that exist only in shift and capture are mended here.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
set mode $::env(MODE)
load_closing_stage $::env(HOLD_SOURCE) $mode
estimate_parasitics -placement
report_corners "$mode before_repair" $build_dir/hold/corners.rpt
report_hold_classes "$mode before_repair" $build_dir/hold/corners.rpt $hold_margin

unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_connect
# No optimize_mirroring: its gain (0.8 to 1.1% of HPWL) is lost at the
# next detailed_placement, and its answer followed memory addresses
# (flow/place.tcl, runs/repeatable_runs.rst)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
write_scan_chains $scan_chains $build_dir/hold/$design.scan_chains
report_corners "$mode after_repair" $build_dir/hold/corners.rpt
puts [cell_counts "hold $mode"]
report_stage hold
save_stage hold
