// Rising-edge flops as release v1.0 mapped them: the inversion on D, so that
// QN carries the register's value under its name while the Liberty state of
// the cell holds its complement. Kept for the flop polarity case only.
module \$_DFF_P_ (input D, input C, output Q);
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(~D), .QN(Q));
endmodule
