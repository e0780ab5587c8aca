// Flip-flops of the kit for the RTL equivalence check (scripts/rtl_equiv.tcl),
// written from the ff groups of the kit's sequential Liberty. Each Liberty
// group stores the complement of D (ff (IQN, IQNN), next_state "!D") and QN
// is IQN. Here the state IQ holds D itself and QN is its complement, which is
// the same function; the state net then carries the register's value, so the
// check can name it after the register. Asynchronous pins as in the Liberty:
// SETN low clears IQN (the register reads 1), RESETN low presets it (the
// register reads 0), and with both low IQN is low (clear_preset_var1 L).
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  reg IQ;
  always @(posedge CLK) IQ <= D;
  assign QN = ~IQ;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output QN);
  reg IQ;
  always @(posedge CLK, negedge SETN, negedge RESETN)
    if (!SETN) IQ <= 1'b1;
    else if (!RESETN) IQ <= 1'b0;
    else IQ <= D;
  assign QN = ~IQ;
endmodule
