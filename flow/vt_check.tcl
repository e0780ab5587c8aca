# Threshold swap, the other modes: one session a mode (MODE), since a
# session holds the constraints of one mode. The session reads the ECO's
# database and its parasitics ($::env(VT_SPEF)), times the mode, applies the
# swaps of the tap session (vt_swap/swaps.txt) and times it again. Where the
# swaps take hold below $vt_swap_hold_floor and below the mode's own slack
# before them, the swapped cells on the failing paths, data path and the
# launching register's clock branch, are undone until none is left there;
# they go to vt_swap/undo_MODE.txt, and flow/vt_undo.tcl takes them out of
# the stage's database. Undoing a swap only slows a cell back to its ECO
# flavor, so no mode's setup falls below its slack before the swaps and no
# hold below the slack judged here: the modes need no second round.
source flow/closing.tcl
source flow/yotei_dmap/vt_swap.tcl
set mode $::env(MODE)
set out_dir $build_dir/vt_swap
set report $out_dir/vt_check.rpt
# VT_CHECK_SOURCE and an unset VT_SPEF (placement parasitics) serve only
# to try the script on an earlier stage's database
set source [expr {[info exists ::env(VT_CHECK_SOURCE)] ? $::env(VT_CHECK_SOURCE) : "eco"}]
# Slow, typical and fast corners, as sign-off times the routed block
set corner_libs $routed_corner_libs
read_corner_views
read_db $build_dir/$source/$design.odb
set ::clock_tree_built 1
timing_setup $mode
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
unset_dont_use [get_lib_cells $fast_vt_cells]

proc log_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

proc worst_slacks {} {
  sta::worst_slack_cmd max
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set swaps {}
set handle [open $out_dir/swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  lassign $line name cell
  dict set swaps $name $cell
}
close $handle

lassign [worst_slacks] setup_before hold_before
dict for {name cell} $swaps {
  replace_cell [get_cells $name] [regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL]
}
annotate
lassign [worst_slacks] setup_after hold_after
log_line [format "vt_check %s: %d swaps; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $mode [dict size $swaps] $setup_before $setup_after $hold_before $hold_after]

# Swapped cells on hold paths under the bound: the data path's cells, and
# the clock buffers above the launching register
proc swapped_on_hold_paths {bound swaps} {
  set found {}
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
              -slack_max [expr {$bound * 1e-12}]]
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[dict exists $swaps $name]} {
        dict set found $name [dict get $swaps $name]
      }
    }
    set start [lindex $pins 0]
    if {[$start instance] eq "NULL"} continue
    set clock_pin [sta::find_pin "[get_full_name [$start instance]]/CLK"]
    if {$clock_pin eq "NULL"} continue
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set name [string map {\\ {}} [[$driver getInst] getName]]
      if {[dict exists $swaps $name]} {
        dict set found $name [dict get $swaps $name]
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $found
}

set bound [expr {min($hold_before, $vt_swap_hold_floor)}]
set undone {}
set hold $hold_after
for {set round 1} {$round <= 8 && $hold < $bound - 0.05} {incr round} {
  set cells [swapped_on_hold_paths $bound $swaps]
  if {![dict size $cells]} {
    log_line [format "vt_check %s: hold %.1f ps under %.1f ps on paths without a swapped cell" $mode $hold $bound]
    break
  }
  dict for {name cell} $cells {
    replace_cell [get_cells $name] $cell
    dict unset swaps $name
    dict set undone $name $cell
  }
  annotate
  lassign [worst_slacks] setup hold
  log_line [format "vt_check %s round %d: %d swaps undone, setup %.1f ps, hold %.1f ps" \
              $mode $round [dict size $cells] $setup $hold]
}

set handle [open $out_dir/undo_$mode.txt w]
dict for {name cell} $undone {
  puts $handle [list $name $cell]
}
close $handle
log_line [format "vt_check %s: %d swaps to undo, hold %.1f ps against %.1f ps before the swaps%s" \
            $mode [dict size $undone] $hold $hold_before \
            [expr {$hold < $bound - 0.05 ? "; the rest lies on paths without a swapped cell, for sign-off to judge" : ""}]]
