{
  "top": "flop_polarity",
  "files": [
    "tests/cases/flop_polarity/flop_polarity.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "platform": "asap7"
}
