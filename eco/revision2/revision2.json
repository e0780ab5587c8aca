{
  "top": "yotei_dmap",
  "files": [
    "build/revision2/src/rtl/ydm_reset_sync.sv",
    "build/revision2/src/rtl/ydm_sync.sv",
    "build/revision2/src/rtl/ydm_clock_gate.sv",
    "build/revision2/src/rtl/ydm_sram_64x256.sv",
    "build/revision2/src/rtl/ydm_sram_256x34.sv",
    "build/revision2/src/rtl/ydm_rx_if.sv",
    "build/revision2/src/rtl/ydm_gearbox.sv",
    "build/revision2/src/rtl/ydm_ingress_buf.sv",
    "build/revision2/src/rtl/ydm_decoder.sv",
    "build/revision2/src/rtl/ydm_lane_dist.sv",
    "build/revision2/src/rtl/ydm_egress_buf.sv",
    "build/revision2/src/rtl/ydm_clock_recovery.sv",
    "build/revision2/src/rtl/ydm_apb_regs.sv",
    "build/revision2/src/rtl/ydm_tap.sv",
    "build/revision2/src/rtl/ydm_sib_net.sv",
    "build/revision2/src/rtl/ydm_march.sv",
    "build/revision2/src/rtl/ydm_mbist.sv",
    "build/revision2/src/rtl/yotei_dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yotei_dmap_tb",
    "files": [
      "build/revision2/src/tb/yotei_dmap_tb.sv"
    ],
    "inc": [
      "build/revision2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gapped",
      "+test=offsets",
      "+test=latency",
      "+test=skew",
      "+test=lock",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=holdover",
      "+test=relock",
      "+test=bist_holdover"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revision2/src/model/ydm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yotei_dmap/setup.tcl",
    "sdc": [
      "flow/yotei_dmap/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "payload_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
