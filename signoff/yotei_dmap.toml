include = ["signoff/yotei_dmap.limits.toml", "signoff/yotei_dmap.bumps.toml", "signoff/yotei_dmap.common.toml"]
design = "design.json"
patience = 4

# The database of another stage can be judged while working, for example
# signoff run signoff/yotei_dmap.toml --only rtl -D stage=place
[vars]
stage = "final"

[files]
synth = "build/yotei_dmap/synth/yotei_dmap.v"
odb = "build/yotei_dmap/$stage/yotei_dmap.odb"
gds = "build/yotei_dmap/final/yotei_dmap.gds"

# Hold margin of the block: sign-off's worst hold slack over every mode and
# corner, beyond the 8 ps hold uncertainty, at least 6 ps. Flat timing of a
# block inside a top on this kit reads hold 4 to 6 ps worse than the block
# alone ('signoff help closing', asap7 at 20,000 cells and more), so the
# block carries that margin itself, not the chip (specification, Sizes and
# margins).
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The loop of the first revision, held only while memory BIST runs, must
# fail the bench
[[fault]]
patch = "tests/faults/revision1_hold.patch"
fails = "bench"

# The counters' event stage without its reset must fail the bench, through
# the short rst_n pulses of the short_reset run
[[fault]]
patch = "tests/faults/event_stage_without_reset.patch"
fails = "bench"
