# Yotei-DMAP constraints for every mode, in ps and fF. The mode file sets
# $mode (func, shift, capture, mbist or tap) and sources this one.
source /opt/signoff/sdc.tcl

set at_speed [expr {$mode ne "shift"}]
set core_period [expr {$at_speed ? 941 : 10000}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode straps
# test_mode selects the scan-test behaviour, so it is tied to its mode's value
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]
# scan_en is high only while chains shift, so it is tied to its mode's value
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# BIST multiplexers. Every stage of the two enable synchronizers in u_mbist
# carries the enable, and the last drives in_sel and eg_sel. Each flop holds
# its register's value and puts out the complement on QN, so the case values
# on QN are the enable's complement. In tap mode they are left free, so that
# a TAP write that switches them is timed.
set bist_enables [get_pins {u_mbist.u_in_enable_sync.stage*/QN u_mbist.u_eg_enable_sync.stage*/QN}]
if {$mode eq "mbist"} {
  # mbist mode runs March C- with both BIST multiplexers switched to BIST
  set_case_analysis 0 $bist_enables
} elseif {$mode ne "tap"} {
  # functional and scan modes keep both BIST multiplexers on the datapath
  set_case_analysis 1 $bist_enables
}

# Drivers and loads
# Not in timing models, which would add the clock port's driver to every arc
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# Deframer interface
set_input_delay {*}$core -max 612 [get_ports {rx_data* rx_valid rx_sof}]
set_input_delay {*}$core -min 0 [get_ports {rx_data* rx_valid rx_sof}]
set_output_delay {*}$core -max 612 [get_ports rx_ready]
set_output_delay {*}$core -min 0 [get_ports rx_ready]

# Client lanes and frequency word
set_output_delay {*}$core -max 420 [get_ports {tx_lane*}]
set_output_delay {*}$core -min 0 [get_ports {tx_lane*}]
set_output_delay {*}$core -max 470 [get_ports {freq_*}]
set_output_delay {*}$core -min 0 [get_ports {freq_*}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP. tdo and tdo_en leave on the falling edge and are taken on the rising one.
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# Scan ports. The tester takes 40% of the core period outside, so shifting
# at 10 ns leaves it 4 ns, and the same ports stay timed at speed.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]

# Resets. In shift the tester drives rst_n and presetn past their
# synchronizers as synchronous inputs of both core domains, within 100 ps of
# the clock edge.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 100 [get_ports {rst_n presetn}]
  set_input_delay {*}$core -min 0 [get_ports {rst_n presetn}]
  set_input_delay {*}$apb -max 100 -add_delay [get_ports {rst_n presetn}]
  set_input_delay {*}$apb -min 0 -add_delay [get_ports {rst_n presetn}]
} else {
  # Elsewhere rst_n and presetn only clear the first stages of their
  # synchronizers, or in capture stay steady through the capture pulse, so
  # they are bounded like a crossing instead of timed to a clock
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
  # Hold is meaningless for an asynchronous or steady reset
  set_false_path -hold -from [get_ports {rst_n presetn}]
}
# trst_n clears the TAP and the network asynchronously in every mode
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
# Hold is meaningless for an asynchronous reset assertion
set_false_path -hold -from [get_ports trst_n]

# Crossings. Each ends in a synchronizer or on data that a synchronized
# handshake holds steady, so we bound it by one core period and drop hold.
# In shift the tester runs clk and pclk in phase, so those two are timed.
proc bound_crossing {from to} {
  global core_period
  # A crossing between unrelated clocks is bounded instead of timed
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Hold across unrelated clocks has no meaning
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

if {$at_speed} {
  # APB request, address and write data into the core
  bound_crossing pclk clk
  # Core acknowledge and read data back to the APB side
  bound_crossing clk pclk
}
# TDR enable and run bits into the BIST synchronizers
bound_crossing tck clk
# BIST done and fail bits into the network's status synchronizers
bound_crossing clk tck
if {$mode in {shift capture}} {
  # rst_n, timed against pclk here, also clears the TDR write bits on tck
  bound_crossing pclk tck
}
