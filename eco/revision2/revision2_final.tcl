# Final stage of revision 2, as the base's final stage on the ECO's database:
# filler, the database, netlist and GDS, then extraction and timing reports
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
load_closing_stage eco
free_test_straps
set out_dir $build_dir/final
file mkdir $out_dir

filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies
# The kit has no antenna rules and no diode cell, so there is nothing to
# repair, but the check still runs
check_antennas -report_file $out_dir/antenna.rpt
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts final]

# Views are written before extraction, which drops the router's patches
save_stage final
write_def $out_dir/$design.def
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd tech_file=$klayout_tech -rd def_file=$out_dir/$design.def \
  -rd lef_files=[join $lefs ,] -rd gds_files=[join $cell_gds ,] -rd design=$design \
  -rd out_file=$out_dir/$design.gds -r flow/stream.py >@ stdout 2>@ stderr

extract_corners $out_dir/$design.spef
report_corners final $out_dir/corners.rpt
report_stage final
