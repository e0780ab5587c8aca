# ECO stage on the routed database, one mode a session ($::env(MODE)), from
# the database of the stage named by $::env(ECO_SOURCE). Repair runs on
# parasitics extracted from the routed wires ($::env(ECO_SPEF)). Cells that
# the repair does not add or resize stay where they are, and the nets whose
# pins changed or moved lose their wires. The last session
# ($::env(ECO_ROUTE) set) routes the block again when any session changed
# it, because each detailed route of this block takes over half an hour
# however small the change.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/eco.tcl
set mode $::env(MODE)

# Parasitics extracted in a session of their own (flow/extract.tcl),
# because extraction here would rewrite the wires that routing keeps. They
# are read before the constraints, because the port delays refer to the
# register nearest the mean clock arrival, and with the placement estimate
# that register lay about 50 ps later than with the routed wires, which hid
# the shift hold misses from the scan inputs that sign-off then found.
# Slow, typical and fast corners, as sign-off times the routed block
set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/$::env(ECO_SOURCE)/$design.odb
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
timing_setup $mode
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
routing_setup
if {$mode ni $eco_strapped_modes} {
  free_test_straps
}
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir
set report $out_dir/corners.rpt
report_corners "$mode before_eco" $report
report_hold_classes "$mode before_eco" $report $eco_hold_margin

# Each cell's master and place, and each net's pins, before the repair
proc cell_states {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $found
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before [cell_states]
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair with the SLVT cells free, the global router following the edits
unset_dont_use [get_lib_cells $fast_vt_cells]
set_routing_layers -signal $route_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $route_bottom_layer-$max_routing_layer $routing_adjustment
set route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
if {$route} {
  global_route -start_incremental
}
eco_repair $mode

# New and resized cells are legalized around the others, which are locked
# meanwhile, so that no routed cell moves
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
# A site of room on each side of every new or resized cell, because a cell
# set against a routed flop took the access points of its scan input
# (DRT-1231) in the first whole run with this stage
set padded {}
foreach inst $changed {
  lappend padded {*}[get_cells -quiet [$inst getName]]
}
set_placement_padding -instances $padded -left $eco_padding_sites -right $eco_padding_sites
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires go from every net with a new, resized or moved cell on it, or whose
# pins changed. The other nets keep their wires.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach cell_state [dict keys $cells_before] {
  set inst [$block findInst $cell_state]
  if {$inst ne "NULL" && [lindex [dict get $cells_before $cell_state] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set line [format "eco %s: %d cells added or resized, %d nets routed again" $mode [llength $changed] [dict size $touched]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle

# Detailed routing after the edits. An incremental route of the nets that
# lost their wires stopped on DRT-1231 (a pin without access point, on a net
# that was not touched) in every run of this stage, on the same scan input
# u_egress_buf.g_lane[2].wr_stage[36]_reg/SI also after that net lost its
# wires (runs/eco_stage.rst), and each attempt took as long as a whole
# detailed route. So every signal wire goes, the global routes stay as
# guides, and the router routes the block again as the route stage does
# ('signoff help closing', asap7, reports slack within 7 ps that way). When
# the router still stops on a pin without access, the stage exits with
# status 3 and the make target passes the route stage's database on.
proc route_again {drc_file} {
  global detail_route_iterations
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: wires of $cleared more nets cleared, the block is routed again from its guides"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $detail_route_iterations \
                       -drc_report_iter_step 5 -verbose 1} message]
  set said [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $said -> pin]} {
    error $message
  }
  set handle [open [file dirname $drc_file]/corners.rpt a]
  puts $handle "eco: NOT APPLIED, detailed routing stopped on $pin without access point (DRT-1231)"
  close $handle
  puts "eco: detailed routing stopped on $pin without access point"
  exit 3
}

# Nets that this or an earlier session of the stage took the wires from
proc unrouted_nets {} {
  set found 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr found
    }
  }
  return $found
}

set unrouted [unrouted_nets]
if {$route && !$unrouted} {
  # Nothing was changed by any session: the routed wires stand as they are
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt
  set handle [open $report a]
  puts $handle "eco $mode: no net lost its wires in any session, so nothing is routed again"
  close $handle
} elseif {$route} {
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt
  route_again $out_dir/drc_$mode.rpt
  set violations [detailed_route_num_drvs]
  set handle [open $report a]
  puts $handle "eco $mode: $violations violations after detailed routing"
  close $handle
}

check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts "eco $mode"]
save_stage eco

# The database is saved, so the wires may be extracted here
if {$route} {
  extract_corners $out_dir/${mode}_after.spef
  report_corners "$mode after_eco" $report
  puts [exec grep -A8 "$mode after_eco" $report]
}
