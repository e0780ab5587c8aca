# Holds a placed database and the flow settings to the floorplan targets.
# Run in openroad with DATABASE and SETTINGS set in the environment.
source $::env(SETTINGS)
source flow/yotei_dmap/scan.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name faults {figure ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name $figure"
    foreach fault [lrange $faults 0 9] {
      puts "     $fault"
    }
  } else {
    puts "pass $name $figure"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization: cells, taps and macros over the core, filler left out. The
# floorplan sizes the core from the synthesized cells and the macros, so the
# target is judged where that holds, on the globally placed database
# (UTILIZATION_DATABASE), before the placement stage's repair buffers and the
# clock tree, within $utilization_tolerance. The figure of the placed
# database, and of the routed one when ROUTED_DATABASE names one, are
# printed beside it and not judged: the tree and the repairs add to them.
set utilization_tolerance 0.02
proc utilization {block} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
  return [expr {$used / $core_area}]
}
proc utilization_of {path} {
  if {![file isfile $path]} {
    error "check_floorplan: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set figure [utilization [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return $figure
}
set core [$block getCoreArea]
set fast 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    if {[string match $fast_vt_cells [$master getName]]} {
      incr fast
    }
  }
}
if {![info exists ::env(UTILIZATION_DATABASE)]} {
  error "check_floorplan: UTILIZATION_DATABASE (the globally placed database) is not given"
}
set judged [utilization_of $::env(UTILIZATION_DATABASE)]
set placed [utilization $block]
if {[info exists ::env(ROUTED_DATABASE)] && [file isfile $::env(ROUTED_DATABASE)]} {
  set routed [format "%.1f%%" [expr {100 * [utilization_of $::env(ROUTED_DATABASE)]}]]
} else {
  set routed "not built"
}
set faults {}
if {abs($judged - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "%.1f%% against %.0f%% +- %.0f points" [expr {100 * $judged}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
verdict utilization $faults [format "%.1f%% placed before repair and tree (target %.0f%%), %.1f%% after placement repair, routed %s" \
  [expr {100 * $judged}] [expr {100 * $target_utilization}] [expr {100 * $placed}] $routed]

# Aspect: height over width of the die
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set faults {}
if {abs($aspect / $aspect_ratio - 1) > 0.02} {
  lappend faults [format "aspect %.3f against %.3f" $aspect $aspect_ratio]
}
verdict aspect $faults [format "%.1f x %.1f um" [um [$die dx]] [um [$die dy]]]

# Macros: planned orientation, never turned by 90 degrees, halos kept clear
set expected {}
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  if {[regexp {u_ingress_buf[./]u_bank\d} $name]} {
    set planned $ingress_orientation
  } elseif {[regexp {u_egress_buf[./]u_lane\d_lo} $name]} {
    set planned $egress_lo_orientation
  } elseif {[regexp {u_egress_buf[./]u_lane\d_hi} $name]} {
    set planned $egress_hi_orientation
  } else {
    set planned none
  }
  if {$orient ne $planned || $orient ni $allowed_orientations || $orient ni {R0 MY}} {
    lappend faults "$name is $orient, planned $planned"
  }
  set box [$inst getBBox]
  lappend boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
verdict macro_orientation $faults "[llength $boxes] macros"

set faults {}
foreach entry $boxes {
  lassign $entry name x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend faults "$name halo leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name ne $name && $x0 < $ox1 - 2 * $halo && $ox0 + 2 * $halo < $x1 \
        && $y0 < $oy1 - 2 * $halo && $oy0 + 2 * $halo < $y1} {
      lappend faults "$name halo reaches $other_name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "[$inst getName] inside the halo of $name"
    }
  }
}
verdict macro_halos $faults

# Pins on their planned side
set faults {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set side ""
  foreach {planned patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $planned
      }
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$found ne $side} {
      lappend faults "$name is on the $found side, planned [expr {$side eq "" ? "nowhere" : $side}]"
    }
  }
}
verdict pin_sides $faults "[llength [$block getBTerms]] pins"

# Scan chains from each input to its output, lockup latch at each change of
# domain. Repair may have put buffers on a chain, so they are walked through.
proc chain_successor {net output} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[lsearch [$net getBTerms] $output] >= 0} {
        return end
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          return [list $inst $pin]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

set faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    lappend faults "chain $chain has no ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set domain ""
  set last ""
  set through_latch 0
  while {1} {
    set step [chain_successor $net $output]
    if {$step eq "" || $step eq "end"} break
    lassign $step inst pin
    if {$pin eq "D"} {
      if {$last ne "" && [first_stage $last]} {
        lappend faults "chain $chain drives a lockup latch from the synchronizer stage [[lindex $last 0] getName]"
      }
      set through_latch 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_domain [clock_root [$inst findITerm CLK]]
    if {$domain ne "" && $flop_domain ne $domain && !$through_latch} {
      lappend faults "chain $chain changes domain at [$inst getName] without a lockup latch"
    }
    set domain $flop_domain
    set through_latch 0
    set last [list $inst 0 0 $domain]
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {$step ne "end"} {
    lappend faults "chain $chain is broken after $length flops"
  } elseif {$last ne "" && [first_stage $last]} {
    lappend faults "chain $chain ends on the synchronizer stage [[lindex $last 0] getName]"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[llength $lengths] != $scan_chains || $longest - $shortest > 1} {
  lappend faults "[llength $lengths] chains of $shortest to $longest flops"
}
verdict scan_chains $faults "[llength $lengths] chains of $shortest to $longest flops"

# Routing layers
set faults {}
if {$min_routing_layer ne "M1" || $max_routing_layer ne "M7"} {
  lappend faults "signals route on $min_routing_layer to $max_routing_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] is above M7"
      }
    }
  }
}
verdict routing_layers $faults "$min_routing_layer to $max_routing_layer"

# Threshold flavours
set faults {}
set share [expr {double($fast) / $cells}]
if {$share > $fast_vt_limit} {
  lappend faults [format "%.1f%% SLVT" [expr {100 * $share}]]
}
verdict fast_vt $faults [format "%.1f%% SLVT" [expr {100 * $share}]]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
