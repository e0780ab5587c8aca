# Revision 2: loop holdover on loss of block lock, as a functional ECO on the
# revision 1 layout (the base). The design description and the sources are the
# patched copy that make writes under build/revision2/src.
include = ["signoff/yotei_dmap.limits.toml", "signoff/yotei_dmap.bumps.toml", "signoff/yotei_dmap.common.toml"]
name = "yotei_dmap_revision2"
design = "eco/revision2.json"
patience = 4

[files]
synth = "build/revision2/yotei_dmap/synth/yotei_dmap.v"
odb = "build/revision2/yotei_dmap/final/yotei_dmap.odb"
gds = "build/revision2/yotei_dmap/final/yotei_dmap.gds"

# The ECO starts from the base's last routed database before fill. Only the
# new registers join the clock tree, each on an existing leaf net of clk.
[frozen]
start = "build/yotei_dmap/vt_swap/yotei_dmap.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_clock_recovery.holdover_reg", "u_clock_recovery.delivered*_reg"]
reason = "the holdover and delivered registers of revision 2 are new sinks of the clk tree"

# Revision 1's hold, planted in the patched copy of the sources, must fail
# the bench. The copy lies under the build folder, so the patch is applied
# there by the fault's build step.
[[fault]]
name = "revision1_hold"
build = "patch -p1 -d build/revision2/src < tests/faults/revision1_hold.patch"
fails = "bench"

# Hold margin of the block, as for revision 1
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The ECO's plan: the patch is 67 cells (5 registers, 45 gates, 17 buffers
# that take new pins far from their drivers). The stage routes the whole
# block again (the goal below), so hold is budgeted as for the base's own
# ECO stage, which needed 154 buffers after its whole-block route: 67 + 154
# with room to spare
[[goal]]
figure = "cells_added"
max = 300

# A route of only the changed nets (at most 1% of the block's 44,607 nets)
# left corner and end-of-line spacing faults against the held wires at
# sign-off, and the repairs tried on the read-back database did not end
# (the functional ECO record, section on routing the whole block). The stage
# therefore routes the whole block again from its global routes, as the
# base's ECO stage does, and every net of the block counts as rerouted:
# 44,607 and the nets of the patch and its hold buffers
[[goal]]
figure = "nets_rerouted"
max = 45000
