# Revision 2 ECO, hold sessions: one mode a session ($::env(MODE)), at SS,
# TT and FF, with the test straps free except in shift (as in the base's
# ECO stage). Hold is mended with new buffers only, which are legalized
# around every other cell; the nets that a session changes lose their wires
# and get global routes.
#
# ECO_SPEF names the parasitics: the base's before the block is routed
# again, then those extracted from the stage's own route. Every net is first
# estimated from placement, and the file is read over that without the nets
# that have no wires (flow/spef_subset.py), so that only those keep their
# estimates. A new register's clock pin so gets its leaf's wire delay: with
# the clock leaves of the edit timed on pin loads alone,
# u_clock_recovery.holdover_reg/SI read at least 8 ps before the route and
# +4.2 ps after it. On the base database with one clock leaf left out of
# the file, the estimate put that leaf's sinks 1.4 ps early at FF, every
# other endpoint read as with the whole file, and repair_timing left the
# file's parasitics as they were (development sessions, runs/functional_eco.rst).
# ECO_SOURCE=edit mends every endpoint under the stage's margin
# ($eco_hold_margin); ECO_SOURCE=round mends only when an endpoint lies under
# the hold goal ($revision2_hold_goal), and then to the margin.
# ECO_ROUTE=block routes the whole block again when any net is without
# wires, in this session, after its global routes (revision2_route_block);
# ECO_ROUTE=later leaves that to the next session; ECO_ROUTE=0 only times
# the mode, with its own constraints as they stand.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/eco.tcl
source flow/yotei_dmap/revision2.tcl
set mode $::env(MODE)

set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/eco/$design.odb
set out_dir $build_dir/eco
set unrouted [unrouted_nets]
set handle [open $out_dir/unrouted_$mode.txt w]
puts $handle [join $unrouted \n]
close $handle
set spef $out_dir/hold_$mode.spef
exec python3 flow/spef_subset.py $::env(ECO_SPEF) $out_dir/unrouted_$mode.txt $spef >@ stdout
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $spef
}
file delete $spef
set ::clock_tree_built 1
timing_setup $mode
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
routing_setup
set block [ord::get_db_block]
set report $out_dir/eco.rpt
set route $::env(ECO_ROUTE)
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : ""}]
if {$route ni {0 later block} || ($route ne "0" && $source ni {edit round})} {
  error "revision2: ECO_ROUTE=$route ECO_SOURCE=$source is not a hold session of the stage"
}

# ECO_ROUTE=0 only times the mode, with its own constraints as they stand
if {$route eq "0"} {
  report_corners "$mode final" $out_dir/corners.rpt
  report_hold_classes "$mode final" $report $eco_hold_margin
  # Liberty's slew, capacitance and fanout limits, as sign-off's electrical
  # check reads them; the stage reports them, and sign-off judges
  set handle [open $out_dir/electrical.rpt a]
  puts $handle "$mode final"
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/electrical.rpt
  set handle [open $report a]
  puts $handle [format "revision2 %s final: %d slew, %d capacitance and %d fanout violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $handle
  exit
}
if {$mode ni $eco_strapped_modes} {
  free_test_straps
}
report_corners "$mode before_hold ($source)" $out_dir/corners.rpt
report_hold_classes "$mode before_hold ($source)" $report $eco_hold_margin
set short 0
foreach path_end [find_timing_paths -path_delay min -slack_max $revision2_hold_goal -group_path_count 200000 \
                    -endpoint_path_count 1] {
  if {[$path_end slack] * 1e12 < $revision2_hold_goal} {
    incr short
  }
}
set mend [expr {$source eq "edit" || $short > 0}]
set line "revision2 hold $mode ($source): $short endpoints under the goal of $revision2_hold_goal ps,\
  [expr {$mend ? "mended to $eco_hold_margin ps" : "nothing mended"}]"
puts $line
set handle [open $report a]
puts $handle $line
close $handle
# A session that mends nothing and has no route to make leaves the
# database as it is
if {!$mend && ($route ne "block" || ![llength $unrouted])} {
  set handle [open $out_dir/hold_$mode.added w]
  puts $handle 0
  close $handle
  exit
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal $route_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $route_bottom_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
if {$mend} {
  unset_dont_use [get_lib_cells $fast_vt_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
}

# Only new cells may move, and no cell of the database may change
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    error "revision2: hold repair resized $name"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 1]} {
    error "revision2: $name moved or went missing in hold repair"
  }
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set line [format "revision2 hold %s (%s): %d buffers added, %d nets lose their wires" $mode $source [llength $added] \
  [dict size $touched]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
set handle [open $out_dir/hold_$mode.added w]
puts $handle [llength $added]
close $handle

global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt
if {$route eq "block" && [llength [unrouted_nets]]} {
  revision2_route_block $out_dir/drc_$mode.rpt $report
}
check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts "revision2 hold $mode"]
save_stage eco
