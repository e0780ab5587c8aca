# Threshold swap, last session: the swaps that flow/vt_check.tcl found on
# failing hold paths of another mode (vt_swap/undo_*.txt) go back to their
# ECO flavor in the stage's database, which is saved again. With nothing to
# undo, the database stays as the tap session wrote it.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
set out_dir $build_dir/vt_swap
set report $out_dir/vt_swap.rpt

set undo {}
foreach file [lsort [glob -nocomplain $out_dir/undo_*.txt]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign $line name cell
    dict set undo $name $cell
  }
  close $handle
}
set handle [open $report a]
puts $handle "vt_swap undone for the other modes: [dict size $undo] cells"
close $handle
if {![dict size $undo]} {
  puts "vt_undo: nothing to undo"
  exit 0
}

set mode tap
# Slow, typical and fast corners, as sign-off times the routed block
set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/vt_swap/$design.odb
set ::clock_tree_built 1
timing_setup $mode
free_test_straps
# An unset VT_SPEF (placement parasitics) serves only to try the script
proc annotate {} {
  global corner_libs
  if {![info exists ::env(VT_SPEF)]} {
    estimate_parasitics -placement
    return
  }
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}
annotate
dict for {name cell} $undo {
  replace_cell [get_cells $name] $cell
}
annotate
report_corners "$mode after_vt_undo" $report
check_placement -verbose
check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts vt_undo]
save_stage vt_swap
