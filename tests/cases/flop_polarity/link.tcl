# Links a netlist of the flop polarity case on the kit's views and writes the
# database that sign-off reads (NETLIST, DATABASE)
source flow/lib.tcl
read_views
read_verilog $::env(NETLIST)
link_design flop_polarity
write_db $::env(DATABASE)
