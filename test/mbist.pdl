# March C- on all twelve SRAMs, for ICL module yotei_dmap
iPDLLevel 0 -version STD_1687_2014

# Reset and identification
iReset
iRead tap.idcode 32'h27D3A001
iApply

# Start both controllers
iWrite ingress_tdr.ENABLE 1'b1
iWrite ingress_tdr.RUN    1'b1
iWrite egress_tdr.ENABLE  1'b1
iWrite egress_tdr.RUN     1'b1
iApply

# The egress run of 3,588 clk cycles ends after about 170 tck cycles with tck
# at 20 ns and clk at 941 ps. A faster tck or a slower clk needs a larger
# count, because this program reads DONE only once.
iRunLoop 200 -tck

# Results, every macro passing
iRead ingress_tdr.DONE 1'b1
iRead ingress_tdr.FAIL 4'h0
iRead egress_tdr.DONE  1'b1
iRead egress_tdr.FAIL  8'h00
iApply

# Release the macros and the datapath
iWrite ingress_tdr.ENABLE 1'b0
iWrite ingress_tdr.RUN    1'b0
iWrite egress_tdr.ENABLE  1'b0
iWrite egress_tdr.RUN     1'b0
iApply
