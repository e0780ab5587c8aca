# Threshold swap on the ECO's routed database. The logic cells on the data
# paths of the setup endpoints under $vt_swap_margin in tap mode go from the
# LVT cell to the SLVT cell of the same name. The two libraries share every
# cell's LEF geometry and differ only in the implant layers of the GDS, so
# the routed wires stay as they are and nothing is routed again. Flops keep
# their flavor, because a faster clock-to-output would take hold from the
# scan paths of shift, which this session does not time. A round whose
# swaps leave hold worse than $vt_swap_hold_floor is undone, and the stage
# stops there. Parasitics come from $::env(VT_SPEF), extracted in a session
# of its own from the ECO's database.
source flow/closing.tcl
source flow/checks.tcl
source flow/yotei_dmap/scan.tcl
source flow/yotei_dmap/vt_swap.tcl
set mode tap
# Slow, typical and fast corners, as sign-off times the routed block
set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/eco/$design.odb
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $::env(VT_SPEF)
}
set ::clock_tree_built 1
timing_setup $mode
free_test_straps
unset_dont_use [get_lib_cells $fast_vt_cells]
set out_dir $build_dir/vt_swap
file mkdir $out_dir
set report $out_dir/vt_swap.rpt
file delete $report

# Worst setup and hold slack in ps over both corners
proc worst_slacks {} {
  sta::worst_slack_cmd max
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [list $setup $hold]
}

# Logic cells of LVT flavor on the data paths of setup endpoints under the
# margin, from each endpoint back to the launching register
proc swap_candidates {margin} {
  set found {}
  set ends [find_timing_paths -path_delay max -group_path_count $::vt_swap_endpoints \
              -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$pin is_driver]} continue
      set cell [[$inst cell] name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} break
      if {![string match *_ASAP7_75t_L $cell]} continue
      dict set found [get_full_name $inst] $cell
    }
  }
  return $found
}

lassign [worst_slacks] setup hold
set line [format "vt_swap before: setup %.1f ps, hold %.1f ps in %s" $setup $hold $mode]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
report_corners "$mode before_vt_swap" $report

# Port registers of clk (those that a timed input port reaches, the resets
# and straps aside, or that reach an output port) later than
# $vt_swap_late_bound after the mean arrival of clk at the slow corner: the
# clock buffers above them go to SLVT, which brings them earlier without a
# new wire. Sign-off holds the port registers within 5% of the period of the
# mean, and in the second closure run u_apb_regs.busy_reg ended 58.4 ps
# after it, 18 ps later than the clock tree stage had placed it with the
# placement estimate.
proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk tck rst_n presetn trst_n scan_en test_mode}} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set inst [[[$path_end path] pin] instance]
    if {$inst ne "NULL"} {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 8] {
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst cell] name]]} {
        dict set found [get_full_name $inst] 1
        break
      }
    }
  }
  return $found
}

# Parasitics again after a swap: a replaced cell's nets lose their
# annotation, and in the first trial the flow then read a swapped leaf about
# 11 ps earlier than sign-off did
proc annotate {} {
  global corner_libs
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}

# The clock buffer $level levels above a register's clock pin (0 for the
# leaf), or NULL where the tree has a gate, a port or another cell there
proc clock_buffer_above {db_pin level} {
  global clock_buffer
  set net [$db_pin getNet]
  for {set step 0} {$step <= $level} {incr step} {
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni [list $clock_buffer [regsub {_ASAP7_75t_L$} $clock_buffer _ASAP7_75t_SL]]} { return NULL }
    if {$step == $level} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Port registers of clk and their offsets from the mean at the slow corner
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set ports [port_registers]
  set found {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    if {![dict exists $ports [get_full_name [$pin instance]]]} continue
    dict set found $pin [expr {([dict get $corners slow] - $mean) * 1e12}]
  }
  return $found
}

proc log_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# Level by level from the leaves up, the LVT clock buffer above each late
# port register goes to SLVT, until none is late. A level that takes the
# earliest port register further before the mean, and beyond the bound, is
# undone.
set swapped_buffers {}
set swapped_cells {}
for {set level 0} {$level <= $vt_swap_clock_levels} {incr level} {
  set offsets [port_offsets]
  set late {}
  set earliest 0
  dict for {pin offset} $offsets {
    set earliest [expr {min($earliest, $offset)}]
    if {$offset > $vt_swap_late_bound} {
      lappend late $pin
    }
  }
  log_line [format "vt_swap clock level %d: %d port registers later than %.0f ps, earliest %.1f ps" \
              $level [llength $late] $vt_swap_late_bound $earliest]
  if {![llength $late]} break
  set buffers {}
  foreach pin $late {
    set inst [clock_buffer_above [sta::sta_to_db_pin $pin] $level]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_buffer} continue
    dict set buffers [$inst getName] [format "%s %.1f ps" [get_full_name $pin] [dict get $offsets $pin]]
  }
  dict for {name why} $buffers {
    replace_cell [get_cells [string map {\\ {}} $name]] [regsub {_ASAP7_75t_L$} $clock_buffer _ASAP7_75t_SL]
  }
  annotate
  set before $earliest
  set earliest 0
  dict for {pin offset} [port_offsets] {
    set earliest [expr {min($earliest, $offset)}]
  }
  if {$earliest < $before - 0.5 && $earliest < -$vt_swap_late_bound} {
    dict for {name why} $buffers {
      replace_cell [get_cells [string map {\\ {}} $name]] $clock_buffer
    }
    annotate
    log_line [format "vt_swap clock level %d undone: a port register would lie %.1f ps before the mean" $level $earliest]
    break
  }
  dict for {name why} $buffers {
    log_line "vt_swap clock buffer $name to SLVT, for $why after the clk mean"
    lappend swapped_buffers $name
    lappend swapped_cells [list [string map {\\ {}} $name] $clock_buffer]
  }
}
set latest 0
set earliest 0
dict for {pin offset} [port_offsets] {
  set latest [expr {max($latest, $offset)}]
  set earliest [expr {min($earliest, $offset)}]
}
lassign [worst_slacks] setup hold
log_line [format "vt_swap clock buffers: %d to SLVT; port registers %.1f to %+.1f ps from the clk mean; setup %.1f ps, hold %.1f ps" \
            [llength $swapped_buffers] $earliest $latest $setup $hold]

set total 0
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  if {$setup >= $vt_swap_margin} break
  set candidates [swap_candidates $vt_swap_margin]
  if {![dict size $candidates]} break
  dict for {name cell} $candidates {
    replace_cell [get_cells $name] [regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL]
  }
  annotate
  lassign [worst_slacks] new_setup new_hold
  if {$new_hold < $vt_swap_hold_floor && $new_hold < $hold} {
    dict for {name cell} $candidates {
      replace_cell [get_cells $name] $cell
    }
    annotate
    set line [format "vt_swap round %d: %d cells undone, hold would fall to %.1f ps" $round [dict size $candidates] $new_hold]
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
    break
  }
  incr total [dict size $candidates]
  dict for {name cell} $candidates {
    lappend swapped_cells [list $name $cell]
  }
  set line [format "vt_swap round %d: %d cells to SLVT, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
              $round [dict size $candidates] $setup $new_setup $hold $new_hold]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
  set setup $new_setup
  set hold $new_hold
}

# The swaps, for the sessions that time the other modes (flow/vt_check.tcl)
set handle [open $out_dir/swaps.txt w]
foreach name $swapped_cells {
  puts $handle $name
}
close $handle

report_corners "$mode after_vt_swap" $report
check_placement -verbose
check_macros
check_supplies
write_scan_chains $scan_chains $out_dir/$design.scan_chains
set line [format "vt_swap: %d cells swapped; %s" $total [cell_counts vt_swap]]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
save_stage vt_swap
