# Placement stage: repair of slew, load and setup, then legal placement.
# Repair runs in tap mode, which times the functional paths and, with the
# BIST enables free, the BIST multiplexers too.
source flow/lib.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
load_stage global_place tap
estimate_parasitics -placement

# A buffer at every output port, so that no port is driven by logic
# straight from the block's edge
buffer_ports -outputs -buffer_cell $port_buffer_cell

# A buffer at each input port that switches and meets anything but one
# buffer: the routed database of 3778e5e had rst_n and the scan inputs
# meeting logic and scan flops straight from their pins. The clocks get
# their trees, and scan_en and test_mode hold one value in each mode.
set dbu [[ord::get_db_block] getDefUnits]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {$name in $unbuffered_inputs} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $input_buffer_cells} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name input_buffer_$port_buffers -net_name input_buffer_${port_buffers}_net
  incr port_buffers
}
puts "place: $port_buffers input ports buffered"
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 80
global_connect

# No optimize_mirroring: it gained 0.8% of HPWL here (311,170.2 to
# 308,718.0 um in the release run of v1.1), every later detailed_placement
# sets the cells back to their rows' orientation (the routed database of
# that run held 2,888 mirrored cells of 49,835, the clock tree stage's
# 16,184), and its answer followed memory addresses, so that two runs of
# one database differed (runs/repeatable_runs.rst)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_constrained place
write_scan_chains $scan_chains $build_dir/place/$design.scan_chains
report_stage place
save_stage place
