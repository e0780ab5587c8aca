# Revision 2 ECO, first session: the logic patch on the base's last routed
# database before fill ($::env(DATABASE)), the new registers on the clock
# tree and in the scan chains, legal places for the new cells with every
# base cell fixed, and global routes for the nets that the edit changed,
# which lose their wires. The hold sessions that follow (flow/revision2_hold.tcl)
# mend hold on the base's parasitics before the last of them routes the
# whole block.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/eco.tcl
source flow/yotei_dmap/revision2.tcl

set base_db $::env(DATABASE)
set base_dir [file dirname [file dirname $base_db]]
set corner_libs $routed_corner_libs
read_corner_views
read_db $base_db
set ::clock_tree_built 1
timing_setup tap
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir
set report $out_dir/eco.rpt
file delete $report

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getLocation]
}

set_routing_layers -signal $route_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $route_bottom_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Logic
revision2_patch [tap_capture_flop $base_dir/synth/yosys.log]

# Clock: each new register hangs on the ungated clk leaf of the nearest base
# register, never behind one of the loop's clock gates
proc ungated_leaf {near} {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || [$inst getName] in $::eco_new_flop_names} continue
    set clock [$inst findITerm CLK]
    if {[clock_branch $clock] ne "clk"} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return [$best getNet]
}

set eco_new_flop_names {}
foreach flop $eco_new_flops {
  lappend eco_new_flop_names [$flop getName]
}
foreach flop $eco_new_flops {
  set leaf [ungated_leaf $flop]
  [$flop findITerm CLK] connect $leaf
  puts "revision2: [$flop getName] on clock net [$leaf getName]"
}

# Scan: one new register into each of the shortest chains, between two clk
# registers next to it, so that no lockup latch is needed and the chains stay
# within one register of each other. The link into the worst hold endpoint
# of revision 1 is left alone.
set kept_links {u_clock_recovery.frame_freq_center[12]_reg}
set chains {}
set file [open $base_dir/vt_swap/$design.scan_chains]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  set elements [lrange $line 3 end]
  set flops 0
  foreach element $elements {
    if {![string match scan_lockup_* $element]} {
      incr flops
    }
  }
  dict set chains [lindex $line 0] [list $flops $elements]
}
close $file
set shortest [tcl::mathfunc::min {*}[lmap {chain entry} $chains {lindex $entry 0}]]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set used_chains {}
foreach flop $eco_new_flops {
  lassign [$flop getLocation] x y
  set best {}
  dict for {chain entry} $chains {
    lassign $entry flops elements
    if {$flops != $shortest || $chain in $used_chains} continue
    set previous ""
    foreach element $elements {
      set inst [$block findInst [db_name $element]]
      if {$previous ne "" && ![string match scan_lockup_* $element] && ![string match scan_lockup_* $previous]
          && $element ni $kept_links} {
        set before [$block findInst [db_name $previous]]
        if {[clock_root [$inst findITerm CLK]] eq "clk" && [clock_root [$before findITerm CLK]] eq "clk"} {
          lassign [$inst getLocation] ex ey
          set distance [expr {abs($ex - $x) + abs($ey - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $chain $inst]
          }
        }
      }
      set previous $element
    }
  }
  if {![llength $best]} {
    error "revision2: no link in a shortest chain for [$flop getName]"
  }
  lassign $best distance chain next
  lappend used_chains $chain
  set scan_in [$next findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $scan_in connect [[$flop findITerm QN] getNet]
  set line "revision2: [$flop getName] into chain $chain ahead of [$next getName] ([format %.1f [expr {$distance / 1000.0}]] um away)"
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# New pins far from their signal's driver read it through a buffer placed
# next to that driver
set far_buffers [eco_buffer_far_loads [concat $eco_new_cells $eco_new_flops] $eco_far_load_um $port_buffer_cell]
set handle [open $report a]
puts $handle "revision2: [llength $far_buffers] buffers for new pins more than $eco_far_load_um um from their driver"
close $handle

# Legal places for the new cells, every base cell locked meanwhile
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set moved 0
dict for {name location} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "revision2: $moved base cells moved or went missing in legalization"
}

# Nets with a new cell on them or with other pins than before lose their
# wires; they are counted for the report, and the block route after the
# hold sessions takes the others' too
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
set line [format "revision2: %d cells added (%d registers), %d nets routed again" \
  [expr {[llength $eco_new_cells] + [llength $eco_new_flops]}] [llength $eco_new_flops] [dict size $touched]]
puts $line
set handle [open $report a]
puts $handle $line
puts $handle "revision2: nets routed again: [lsort [dict keys $touched]]"
close $handle

# The edit's global routes join the block's
global_route -end_incremental -congestion_report_file $out_dir/congestion_edit.rpt

check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
puts [cell_counts "revision2 edit"]
save_stage eco
