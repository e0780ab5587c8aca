# Yotei-DMAP sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells. The bar is twice that, because
# synthesis settings alone move the count by half.
cells = 96000

[limits]
# Static drop must stay within 3% per rail at 1.25 times the power of the
# sustained full-rate workload. Drop is linear in current, so the bar at the
# workload's own power is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram7_256x34 = 0.6

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# APB and TAP clocks
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 10.0

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0

# Deframer interface
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_sof"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = "rx_ready"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.612]

# Client lanes and frequency word
[[timing.port]]
name = "tx_lane*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "freq_*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.470]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput: one payload word accepted every cycle while one is offered
[[goal]]
figure = "payload_words_per_cycle"
value = "bench_payload_words / bench_payload_cycles"
min = 1.0

# Outline at 1:1.5 and 54% utilization. The four stacked 64x256 macros with
# their halos need 205.6 um of core height, so the die is at least about
# 137.2 x 205.7 um (28,220 um2); 2% above that covers the row and site grid
# and the larger decoder if DECODE_WIDTH 4 is taken.
[[goal]]
figure = "die_area_um2"
max = 28800
