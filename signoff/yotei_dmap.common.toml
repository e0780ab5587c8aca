# Settings that the block's two sign-off configurations share: revision 1
# (yotei_dmap.toml, the base layout) and revision 2 (yotei_dmap_revision2.toml)

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
# Run-time copy with the internal power set to zero; the limits add 1.2 mW
lib = { typical = "build/yotei_dmap/lib/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]
# Run-time copy with the internal power set to zero; the limits add 0.6 mW
lib = { typical = "build/yotei_dmap/lib/fakeram7_256x34.lib" }

[[mode]]
name = "func"
sdc = ["flow/yotei_dmap/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/yotei_dmap/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/yotei_dmap/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/yotei_dmap/constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/yotei_dmap/constraints/tap.sdc"]

# Port drivers and loads of the constraints
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan ports: the tester gets 40% of the period in shift and at speed
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.3764]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.3764]

# The tester drives the resets straight to the flops while the chains shift
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 0.1]

# Datapath ports keep their budgets in shift
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_sof"]
modes = ["shift"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = "rx_ready"
modes = ["shift"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "tx_lane*"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "freq_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.clock]]
name = ["pclk", "tck"]
uncertainty_ns = [0.008, 0.028]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to pclk flops"

# Clock-domain crossings, each with its scheme. Entries that hold in some
# modes or for some destinations only come first.

[[crossing]]
scheme = "static"
from = ["tdr_in_enable_reg", "tdr_eg_enable_reg"]
modes = ["func", "capture", "mbist"]
reason = "the BIST enables are fixed by case analysis in these modes; tap mode leaves them free and checks them as synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["tdr_in_enable_reg", "tdr_in_run_reg", "tdr_eg_enable_reg", "tdr_eg_run_reg"]
reason = "the core reset clears the TDR write bits asynchronously, so that a stopped TCK cannot hold BIST on; the clk domain reads the bits only through their synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous reset of the TAP and the network, as IEEE 1149.1 defines it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg", "u_apb_regs.ack_reg", "tdr_in_run_reg", "tdr_eg_run_reg", "tdr_in_enable_reg", "tdr_eg_enable_reg", "in_bist_done_reg", "in_bist_fail[*]_reg", "eg_bist_done_reg", "eg_bist_fail[*]_reg"]
reason = "APB request and acknowledge, TDR write bits and BIST status bits, each into a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write_reg", "u_apb_regs.request_wdata[*]_reg", "u_apb_regs.request_addr[*]_reg"]
reason = "the APB side holds the access while its request is up, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_rdata[*]_reg", "u_apb_regs.response_error_reg"]
reason = "the core holds the response until the acknowledge returns, and the APB side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "in capture the reset synchronizers are bypassed and the tester holds the resets steady through the capture pulse; the constraints bound them like a crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist", "tap"]
reason = "each reset port enters its own domain through ydm_reset_sync and the other domain through a second reset synchronizer there"
