# Revision 2 ECO, check sessions: the router's own checker on the whole
# block, in a session of its own on a database read back from disk.
#
# The session takes its settings in the variables that the flow's OpenROAD
# environment passes on (flow/openroad_env.py). MODE=base checks the
# database named by $::env(DATABASE) and keeps its report as the reference
# (check_reference.rpt): the stage takes it right after each whole-block route,
# whose wires sign-off's routing and drc judge, as they judged the base's own
# ECO route. A routed database read back gives this checker hundreds of
# markers that sign-off leaves out (false markers at the checker's tile
# edges), and they move with every whole-block route, so only markers new
# since the reference count. Any other MODE names the check.
#
# Otherwise the stage's database is checked after a session that routed
# only the nets it changed, with every other routed net held as fixed metal:
# in the first clean run of revision 2 such routes left corner, end-of-line
# and metal spacing faults between rerouted and held nets that only sign-off
# saw. Markers new since the reference are counted into check.new, and on
# any the whole block is routed again from its global routes
# (revision2_route_block), which a route against held wires cannot repair,
# and the database is saved; the stage then takes a new reference.
# ECO_ROUTE=0 fails the session on a new marker instead.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/eco.tcl
source flow/yotei_dmap/revision2.tcl

set out_dir $build_dir/eco
file mkdir $out_dir
set report $out_dir/eco.rpt
set base_file $out_dir/check_reference.rpt
set corner_libs $routed_corner_libs
read_corner_views

proc log_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

if {$::env(MODE) eq "base"} {
  read_db $::env(DATABASE)
  set start [clock seconds]
  drt::check_drc -output_file $base_file
  log_line "revision2 check: [file tail [file dirname [file dirname $::env(DATABASE)]]]/[file tail [file dirname $::env(DATABASE)]]\
    gives [llength [check_markers $base_file]] markers in [expr {[clock seconds] - $start}] s, kept as the reference"
  exit
}

set tag $::env(MODE)
set last [expr {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)}]
read_db $build_dir/eco/$design.odb
set block [ord::get_db_block]
set check_file $out_dir/check_$tag.rpt
set start [clock seconds]
drt::check_drc -output_file $check_file
lassign [new_markers $check_file $base_file] found nets
set handle [open $out_dir/check.new w]
puts $handle [llength $found]
close $handle
log_line "revision2 check $tag: [llength [check_markers $check_file]] markers in\
  [expr {[clock seconds] - $start}] s, against [llength [check_markers $base_file]] of the reference;\
  [llength $found] of them new since the reference, naming [llength $nets] nets: $nets"
foreach marker $found {
  log_line "revision2 check $tag: new marker $marker"
}
if {![llength $found]} {
  exit
}
if {$last} {
  error "revision2: [llength $found] markers of the router's checker left after the last check"
}
if {![llength $nets]} {
  error "revision2: the new markers name no net that can be routed again"
}

# The whole block is routed again from its global routes
# (revision2_route_block), since the router repairs these faults only where
# it routes both nets
set_routing_layers -signal $route_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
revision2_route_block $out_dir/drc_check_$tag.rpt $report
check_macros
check_supplies
save_stage eco
