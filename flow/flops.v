// Rising-edge flops onto DFFHQNx1 only, which has a scan twin. The flop
// stores the register's next value as it comes (the Liberty state of the
// cell follows D), and the inversion sits on the output, as Yosys's own
// dfflibmap maps a QN-only flop. The cell keeps the register's name, so
// that a flop named X_reg holds the value of the RTL register X.
module \$_DFF_P_ (input D, input C, output Q);
  wire QN;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
  assign Q = ~QN;
endmodule
