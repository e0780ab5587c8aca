# Revision 2 ECO, hold sessions: one mode a session ($::env(MODE)) on the
# parasitics extracted from the stage's routed database ($::env(ECO_SPEF)),
# at SS, TT and FF. Hold is mended to the stage's margin with new buffers
# only, which are legalized around every other cell, and the nets that the
# session changed are routed before it ends.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/eco.tcl
source flow/yotei_dmap/revision2.tcl
set mode $::env(MODE)

set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/eco/$design.odb
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
timing_setup $mode
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
routing_setup
set block [ord::get_db_block]
set out_dir $build_dir/eco
set report $out_dir/eco.rpt

# ECO_ROUTE=0 only times the mode, with its own constraints as they stand
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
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
report_corners "$mode before_hold" $out_dir/corners.rpt
report_hold_classes "$mode before_hold" $report $eco_hold_margin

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
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization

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
set line [format "revision2 hold %s: %d buffers added, %d nets routed again" $mode [llength $added] [dict size $touched]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
set handle [open $out_dir/hold_$mode.added w]
puts $handle [llength $added]
close $handle

if {[dict size $touched]} {
  release_crossing_nets $added $report
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt
if {[dict size $touched]} {
  revision2_route $out_dir/drc_$mode.rpt $report
}
check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts "revision2 hold $mode"]
save_stage eco
