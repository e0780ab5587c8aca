# Clock tree stage: trees for clk, pclk and tck, the SRAM clock pins hung on
# the register tree ahead of the flops, then setup and hold repair at both
# corners
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
load_closing_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set report $build_dir/cts/clock.rpt
file delete $report

# With sram_clock_hang set, the SRAM clock pins leave clk before the tree is
# built, because the builder gives the twelve macros a tree of their own whose
# arrivals spread over 120 ps. Their inputs need 50 ps of hold and have over
# 250 ps of setup to spare, so we clock them early instead.
set sram_pins [sram_clock_iterms]
if {$sram_clock_hang} {
  foreach iterm $sram_pins {
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -repair_clock_nets
detailed_placement

# Constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_mode_sdc tap

# The pclk tree is much smaller than the clk tree, and in shift the tester
# drives both clocks in phase. Delay cells at the pclk root bring its mean
# insertion delay up to that of clk, so the pclk to clk crossings and the
# resets that reach both domains hold in that mode.
estimate_parasitics -placement
set clk_mean [dict get [mean_latency clk] slow]
set pclk_port [$block findBTerm pclk]
lassign [$pclk_port getFirstPinLocation] found pclk_x pclk_y
set dbu [$block getDefUnits]
for {set count 0} {$count < $pclk_delay_cells_max} {incr count} {
  set pclk_mean [dict get [mean_latency pclk] slow]
  if {$pclk_mean >= $clk_mean - $pclk_delay_tolerance} break
  set name pclk_delay_$count
  insert_buffer -buffer_cell $pclk_delay_cell -net [get_nets [[$pclk_port getNet] getName]] \
    -location [list [expr {$pclk_x / double($dbu)}] [expr {($pclk_y / double($dbu)) + 2.0}]] \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
}
puts [format "pclk delay: %d cells, pclk mean %.1f ps against clk %.1f ps at the slow corner" \
  $count [expr {[dict get [mean_latency pclk] slow] * 1e12}] [expr {$clk_mean * 1e12}]]
detailed_placement

# True when a net hangs from the clk port through clock buffers alone
proc ungated_net {net} {
  for {set depth 0} {$depth < 48} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Ungated nets driven by clock buffers nearest a pin, nearest first
proc tree_nets_near {iterm count} {
  global clock_buffer tree_drivers
  if {![info exists tree_drivers]} {
    set tree_drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $clock_buffer} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || ![ungated_net [$output getNet]]} continue
      lassign [$output getAvgXY] found x y
      lappend tree_drivers [list $x $y [$output getNet]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach driver $tree_drivers {
    lassign $driver driver_x driver_y net
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set nets {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [lindex $entry 1]
    if {$net in $nets} continue
    lappend nets $net
    if {[llength $nets] == $count} break
  }
  return $nets
}


# The clock port or the clock gate that a clock net hangs from
proc clock_root {net} {
  for {set depth 0} {$depth < 48} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return [[$driver getInst] getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Flops that take a port's data or drive a port through logic alone, and
# the flops that a reset port reaches through buffers alone: its
# synchronizer's first stages, which the test modes time from the port
proc port_registers {inputs outputs {resets {}}} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set base [regsub {\[.*} [string map {\\ {}} [$bterm getName]] {}]
    set forward [expr {$base in $inputs || $base in $resets}]
    set backward [expr {$base in $outputs}]
    set buffers_only [expr {$base in $resets}]
    if {!$forward && !$backward} continue
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        if {$forward} {
          set iterms [$net getITerms]
        } else {
          set driver [$net getFirstOutput]
          set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach iterm $iterms {
          if {$forward && ![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[is_scan_flop $inst] || ($buffers_only && [$inst findITerm CLK] ne "NULL")} {
            dict set found [$inst getName] $inst
            continue
          }
          if {$buffers_only && ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
          foreach other [$inst getITerms] {
            set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $found]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# True when a clock net lies below the instance
proc below {net inst} {
  for {set depth 0} {$depth < 48} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getInst] eq $inst} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Delay cells ahead of a clock pin until it is no longer early
proc delay_clock_pin {iterm target tolerance cell limit} {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  for {set count 0} {$count < $limit} {incr count} {
    if {[dict get [pin_latency $pin_name clk] slow] >= $target - $tolerance} break
    set name clock_delay_[$inst getId]_$count
    insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  }
  return $count
}

# Moves the feed of each group of clock pins whose mean arrival lies more
# than the tolerance from the flop mean: the input of its leaf buffer, or the
# clock pin of its clock gate. The feed goes to the nearby net of the ungated
# tree that brings the group's mean nearest the flop mean, behind delay
# cells where that is still early.
proc balance_feeds {groups mean tolerance choices} {
  global port_delay_cell port_delay_cells_max
  set moved 0
  set delays 0
  dict for {feed latencies} $groups {
    set offset [expr {[average $latencies] - $mean}]
    if {abs($offset) <= $tolerance} continue
    set feed_name "[[$feed getInst] getName]/[[$feed getMTerm] getName]"
    set target [expr {[dict get [pin_latency $feed_name clk] slow] - $offset}]
    set best [$feed getNet]
    set best_error [expr {abs($offset)}]
    foreach net [tree_nets_near $feed $choices] {
      if {[below $net [$feed getInst]]} continue
      $feed disconnect
      $feed connect $net
      set latency [dict get [pin_latency $feed_name clk] slow]
      # An early net can be delayed, a late one cannot
      set error [expr {$latency <= $target ? ($target - $latency) / 4 : ($latency - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    $feed disconnect
    $feed connect $best
    incr moved
    estimate_parasitics -placement
    incr delays [delay_clock_pin $feed $target $tolerance $port_delay_cell $port_delay_cells_max]
  }
  estimate_parasitics -placement
  return [list $moved $delays]
}

# Load pin of a clock net nearest a point, with its distance in um
proc nearest_load {net x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best NULL
  set best_distance Inf
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $best $best_distance]
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

proc feed_candidates {iterm count} {
  set nets {}
  foreach net [tree_nets_near $iterm $count] {
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
      if {$net ni $nets && [ungated_net $net]} {
        lappend nets $net
      }
      set net [parent_net $net]
    }
  }
  return $nets
}

# Clock gate groups first. The builder balances the gated branches against
# the ungated tree only coarsely: the large decoder groups came out about
# 40 ps early and the small pointer and counter groups about 50 ps late, and
# every path between them then takes hold buffers or loses setup. A gate's
# clock pin moves to the nearby tree net, or a net up to two levels above
# one, whose latency at its load nearest the gate, plus the wire to the gate,
# brings the group's mean nearest the flop mean. The choice is made on the
# timing before the moves, because timing every try again would take hours
# at this size, and the wires are estimated again once at the end.
proc gate_groups {} {
  set block [ord::get_db_block]
  set members {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [$block findInst [clock_branch $iterm]]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} continue
    if {[clock_root [[$gate findITerm CLK] getNet]] ne "clk"} continue
    dict lappend members [$gate findITerm CLK] [get_full_name $pin]
  }
  return $members
}

proc group_offsets {members mean} {
  set offsets {}
  dict for {feed pins} $members {
    set latencies [lmap pin $pins {dict get [pin_latency $pin clk] slow}]
    dict set offsets $feed [expr {[average $latencies] - $mean}]
  }
  return $offsets
}

if {$gate_group_hang} {
  estimate_parasitics -placement
  set members [gate_groups]
  set mean [dict get [mean_latency clk] slow]
  set before [dict values [group_offsets $members $mean]]
  set moved 0
  for {set pass 0} {$pass < $gate_group_passes} {incr pass} {
    set moves {}
    dict for {feed offset} [group_offsets $members $mean] {
      if {abs($offset) <= $gate_group_tolerance} continue
      set feed_name "[[$feed getInst] getName]/[[$feed getMTerm] getName]"
      set target [expr {[dict get [pin_latency $feed_name clk] slow] - $offset}]
      lassign [$feed getAvgXY] found x y
      set best NULL
      set best_error [expr {abs($offset)}]
      foreach net [feed_candidates $feed $port_net_choices] {
        if {[below $net [$feed getInst]] || $net eq [$feed getNet]} continue
        lassign [nearest_load $net $x $y] load distance
        if {$load eq "NULL"} continue
        set guess [expr {[dict get [pin_latency $load clk] slow] + $distance * $sram_branch_wire_delay}]
        if {abs($guess - $target) < $best_error} {
          set best_error [expr {abs($guess - $target)}]
          set best $net
        }
      }
      if {$best ne "NULL"} {
        lappend moves $feed $best
      }
    }
    foreach {feed net} $moves {
      $feed disconnect
      $feed connect $net
    }
    incr moved [expr {[llength $moves] / 2}]
    estimate_parasitics -placement
    set mean [dict get [mean_latency clk] slow]
  }
  set after [dict values [group_offsets $members $mean]]
  set line [format "gate groups: %d, %d moves in %d passes, means %.1f to %+.1f ps from the flop mean, before %.1f to %+.1f ps" \
    [dict size $members] $moved $gate_group_passes \
    [expr {[tcl::mathfunc::min {*}$after] * 1e12}] [expr {[tcl::mathfunc::max {*}$after] * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$before] * 1e12}] [expr {[tcl::mathfunc::max {*}$before] * 1e12}]]
  set handle [open $report a]
  puts $handle $line
  close $handle
  puts $line
}

# Registers on the core's data ports go near the mean arrival of the flops,
# because the port budgets count from it and the builder leaves the west and
# east edges up to 100 ps late. Each group of port registers on one leaf
# moves with the pin that feeds the leaf: the input of its leaf buffer, or
# the clock pin of its clock gate. The pin goes to the nearby net of the
# ungated tree that brings the group's mean nearest the flop mean, behind
# delay cells where that is still early.
if {$port_register_hang} {
  estimate_parasitics -placement
  set mean [dict get [mean_latency clk] slow]
  set groups {}
  foreach inst [port_registers $port_inputs $port_outputs $port_resets] {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$root eq "clk"} {
      set feed [[[$clock_net getFirstOutput] getInst] findITerm A]
    } else {
      set gate [$block findInst $root]
      if {$gate eq "NULL" || [clock_root [[$gate findITerm CLK] getNet]] ne "clk"} continue
      set feed [$gate findITerm CLK]
    }
    if {$feed eq "NULL"} continue
    dict lappend groups $feed [dict get [pin_latency "[$inst getName]/CLK" clk] slow]
  }

  lassign [balance_feeds $groups $mean $port_register_tolerance $port_net_choices] moved delays
  estimate_parasitics -placement

  set handle [open $report a]
  set offsets {}
  foreach inst [port_registers $port_inputs $port_outputs $port_resets] {
    # Registers of the other clocks, which a reset port also reaches, are left out
    set latency [pin_latency "[$inst getName]/CLK" clk]
    if {[dict exists $latency slow]} {
      lappend offsets [expr {([dict get $latency slow] - $mean) * 1e12}]
    }
  }
  set line [format "port registers: %d in %d groups, %d feeds moved, %d delay cells, %.1f to %+.1f ps from the mean at the slow corner" \
    [llength $offsets] [dict size $groups] $moved $delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts $handle $line
  puts $line
  close $handle
}
# SRAM clock branches. The SRAMs go on last, because the port register
# moves change the latency of the tree nets. Each SRAM clock pin gets a
# buffer of its own beside the macro. Its input goes on the ungated tree net
# that brings the pin nearest its target: the nets of the nearest clock
# buffers and the nets one and two levels above them, because the leaves at
# the north edge arrive after the target. A try is judged by the latency at
# the net's load pin nearest the macro, plus the branch buffer and the wire
# to it, which saves estimating every net again for each try. Delay cells
# after the buffer make up what is still early.
if {$sram_clock_hang} {
  estimate_parasitics -placement
  set mean [dict get [mean_latency clk] slow]
  set target [expr {$mean + $sram_clock_delay}]
  set dbu [$block getDefUnits]
  set branch_master [[ord::get_db] findMaster $sram_branch_cell]
  set handle [open $report a]
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]

    # Branch buffer beside the pin
    set name sram_clock_branch_[$inst getId]
    set buffer [odb::dbInst_create $block $branch_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    $iterm connect $branch_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set feed [$buffer findITerm A]

    # Feeds ranked by the latency at their load pin nearest the macro plus
    # the branch, and the best few timed with the wires estimated again.
    # Late counts four times early, because delay cells mend early only.
    set ranked {}
    set candidates [feed_candidates $iterm $sram_net_choices]
    foreach net $candidates {
      lassign [nearest_load $net $x $y] load distance
      if {$load eq "NULL"} continue
      set latency [dict get [pin_latency $load clk] slow]
      set latency [expr {$latency + $sram_branch_delay + $distance * $sram_branch_wire_delay}]
      set error [expr {$latency <= $target ? ($target - $latency) / 4 : ($latency - $target)}]
      lappend ranked [list $error $net]
    }
    set best NULL
    set best_error Inf
    set best_latency 0
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_feeds_timed - 1}]] {
      set net [lindex $entry 1]
      $feed connect $net
      estimate_parasitics -placement
      set latency [dict get [pin_latency $pin_name clk] slow]
      set error [expr {$latency <= $target ? ($target - $latency) / 4 : ($latency - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
        set best_latency $latency
      }
      $feed disconnect
    }
    $feed connect $best
    puts $handle [format "SRAM branch %s: %d feeds judged, %s chosen at %.1f ps against %.1f ps" \
      $pin_name [llength $candidates] [$best getName] [expr {$best_latency * 1e12}] [expr {$target * 1e12}]]
  }
  close $handle
  detailed_placement
  estimate_parasitics -placement

  # Branches chosen early in the loop were timed before the later ones
  # loaded their feeds. Those now late by more than the tolerance choose
  # again, among more feeds, with every other branch in place.
  set handle [open $report a]
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set latency [dict get [pin_latency $pin_name clk] slow]
    if {$latency <= $target + $sram_delay_tolerance} continue
    lassign [$iterm getAvgXY] found x y
    set feed [[$block findInst sram_clock_branch_[$inst getId]] findITerm A]
    set best [$feed getNet]
    set best_latency $latency
    set ranked {}
    foreach net [feed_candidates $iterm $sram_net_choices] {
      if {$net eq $best} continue
      lassign [nearest_load $net $x $y] load distance
      if {$load eq "NULL"} continue
      set guess [expr {[dict get [pin_latency $load clk] slow] + $sram_branch_delay + $distance * $sram_branch_wire_delay}]
      lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {2 * $sram_feeds_timed - 1}]] {
      set net [lindex $entry 1]
      $feed disconnect
      $feed connect $net
      estimate_parasitics -placement
      set latency [dict get [pin_latency $pin_name clk] slow]
      set error [expr {$latency <= $target ? ($target - $latency) / 4 : ($latency - $target)}]
      set best_error [expr {$best_latency <= $target ? ($target - $best_latency) / 4 : ($best_latency - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_latency $latency
      }
    }
    $feed disconnect
    $feed connect $best
    estimate_parasitics -placement
    puts $handle [format "SRAM branch %s: chosen again, %s at %.1f ps against %.1f ps" \
      $pin_name [$best getName] [expr {$best_latency * 1e12}] [expr {$target * 1e12}]]
  }
  close $handle

  # Delay cells where the branch is still early by more than the tolerance
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [$block findInst sram_clock_branch_[$inst getId]]
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    for {set count 0} {$count < $sram_delay_cells_max} {incr count} {
      if {[dict get [pin_latency $pin_name clk] slow] >= $target - $sram_delay_tolerance} break
      set name sram_clock_delay_[$inst getId]_$count
      insert_buffer -buffer_cell $sram_delay_cell -net [get_nets -of_objects [get_pins $pin_name]] \
        -load_pins [get_pins $pin_name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
  }
}

# Clock pins over the slew target at the slow corner. The target lies below
# the sign-off limit, because the routed wires load the leaves more than the
# estimate does.
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "is_clock"] \
                 [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# A slow pin far from its driver sits on a leaf whose sinks are spread (a
# small gated branch, such as the ingress BIST controller's, reaches from
# the controller to its status flops beside the TAP, about 110 um away).
# Its sinks beyond clock_split_um from the driver get a clock buffer of
# their own at their centroid. A slow pin near its driver is on a loaded
# leaf: a clock buffer driving it is upsized, and any other driver, a clock
# gate, gets a clock buffer after it.
proc far_sinks {net x y reach} {
  set far {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    lassign [$iterm getAvgXY] found px py
    if {abs($px - $x) + abs($py - $y) > $reach} {
      lappend far $iterm
    }
  }
  return $far
}

estimate_parasitics -placement
set slow_pins [slow_clock_pins [expr {$clock_slew_target * 1e12}]]
set fixed 0
set dbu [$block getDefUnits]
foreach net [lsort -unique [lmap pin $slow_pins {get_full_name [get_nets -of_objects $pin]}]] {
  set db_net [$block findNet $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  set slow_far 0
  foreach pin $slow_pins {
    if {[get_full_name [get_nets -of_objects $pin]] ne $net} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    if {abs($px - $x) + abs($py - $y) > $clock_split_um * $dbu} {
      set slow_far 1
    }
  }
  set far [expr {$slow_far ? [far_sinks $db_net $x $y [expr {$clock_split_um * $dbu}]] : {}}]
  if {[llength $far]} {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $far]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $net] -load_pins $loads \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name clock_split_[$inst getId] -net_name clock_split_[$inst getId]_net
    puts [format "clock slew: %d far sinks of %s get a clock buffer of their own" $count $net]
  } elseif {[[$inst getMaster] getName] in [list $clock_buffer $clock_buffer_strong]} {
    replace_cell [get_cells [$inst getName]] $clock_buffer_strong
  } else {
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $net] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_slew_[$inst getId] -net_name clock_slew_[$inst getId]_net
  }
  estimate_parasitics -placement
  incr fixed
}
estimate_parasitics -placement
set line [format "clock slew: %d pins over %.0f ps at the slow corner on %d nets, %d after repair" \
  [llength $slow_pins] [expr {$clock_slew_target * 1e12}] $fixed [llength [slow_clock_pins [expr {$clock_slew_target * 1e12}]]]]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
global_connect
detailed_placement
estimate_parasitics -placement
check_constrained cts
free_test_straps
write_db $build_dir/cts/tree.odb

# Tree figures
set handle [open $report a]
set means [mean_latency clk]
dict for {corner value} $means {
  puts $handle [format "clk mean flop latency %s %.1f ps" $corner [expr {$value * 1e12}]]
}
foreach iterm $sram_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict for {corner value} [pin_latency $pin_name clk] {
    set offset [expr {($value - [dict get $means $corner]) * 1e12}]
    set miss [expr {$offset - $sram_clock_delay * 1e12}]
    puts $handle [format "SRAM clock %s %s %.1f ps, %+.1f ps from the mean, %+.1f ps from the target%s" \
      $pin_name $corner [expr {$value * 1e12}] $offset $miss \
      [expr {$corner eq "slow" && abs($miss) > $sram_delay_tolerance * 1e12 ? " OUTSIDE" : ""}]]
  }
}
close $handle
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
puts [exec grep -E "mean|SRAM" $report]
report_corners before_repair $build_dir/cts/corners.rpt
report_hold_classes before_repair $report $hold_margin

# Repair with the SLVT cells free
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_connect
# No optimize_mirroring: its gain (0.8 to 1.1% of HPWL) is lost at the
# next detailed_placement, and its answer followed memory addresses
# (flow/place.tcl, runs/repeatable_runs.rst)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
write_scan_chains $scan_chains $build_dir/cts/$design.scan_chains
report_corners after_repair $build_dir/cts/corners.rpt
puts [cell_counts cts]
report_stage cts
save_stage cts
