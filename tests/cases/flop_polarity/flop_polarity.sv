// Three registers on one rising clock, for the flop polarity case: each
// register's next value depends on another, so that a complement in any
// flop shows at a register or at the output.
module flop_polarity (
  input  logic clk,
  input  logic a,
  input  logic b,
  output logic y
);
  logic r0, r1, r2;

  always_ff @(posedge clk) begin
    r0 <= a;
    r1 <= r0 ^ b;
    r2 <= r1 & ~r0;
  end

  assign y = r2;
endmodule
