# Procedures shared by the stages from the clock tree on: two corners, the
# SRAM clock pins and the reports
source flow/lib.tcl
source flow/yotei_dmap/closing.tcl

proc read_corner_views {} {
  global tech_lef cell_lefs macro_lefs corner_libs

  suppress_message STA 1212
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage from the clock tree on, by default in tap mode, which times the
# functional paths and the BIST multiplexers
proc load_closing_stage {stage {mode tap}} {
  global build_dir design clock_wire_layer signal_wire_layer
  read_corner_views
  read_db $build_dir/$stage/$design.odb
  set ::clock_tree_built [expr {$stage ne "place"}]
  timing_setup $mode
  set_wire_rc -clock -layer $clock_wire_layer
  set_wire_rc -signal -layer $signal_wire_layer
  routing_setup
}

# scan_en and test_mode left free, so that repair sees the shift paths and
# the reset bypass too
proc free_test_straps {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Worst setup and hold slack of each clock at each corner
proc report_corners {stage file} {
  global corner_libs
  foreach corner [dict keys $corner_libs] {
    foreach {side name} {max setup min hold} {
      set handle [open $file a]
      puts $handle "$stage $corner $name"
      close $handle
      report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $file
    }
  }
}

# Latency of a pin at each corner in seconds, midway between early and late
proc pin_latency {pin_name clock} {
  # Arrivals are brought up to date first, as after an edit of the netlist
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict get $found $clock]
}

proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return $means
}

proc sram_clock_iterms {} {
  global sram_clock_pin
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst findITerm $sram_clock_pin]
    }
  }
  return $found
}

proc cell_counts {stage} {
  set cells 0
  set fast 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match $::fast_vt_cells [$master getName]]} {
      incr fast
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return [format "%s: %d cells, %.0f um2, %.1f%% SLVT" $stage $cells $area [expr {100.0 * $fast / $cells}]]
}

# Parasitics of the routed wires, read at each corner. The kit has one set
# of extraction rules, and one read of the SPEF would leave the fast corner
# with the slow corner's.
proc extract_corners {spef} {
  global platform_dir corner_libs
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spef
  }
}

# Clock gate nearest above a clock pin, or the clock port's name where the
# pin hangs on the ungated tree
proc clock_branch {iterm} {
  for {set depth 0} {$depth < 48} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Hold endpoints under the margin, sorted by class, so that the repair's
# buffer count can be laid at its causes: SRAM inputs, paths from input
# ports, scan inputs, crossings between clocks, and flop to flop paths
# between different branches of one clock or within one branch
proc report_hold_classes {title file margin} {
  set block [ord::get_db_block]
  set counts {}
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 \
                      -endpoint_path_count 1] {
    set end_iterm [sta::sta_to_db_pin [$path_end pin]]
    set end_inst NULL
    set end_name ""
    if {$end_iterm ne "NULL" && ![catch {$end_iterm getInst} inst]} {
      set end_inst $inst
      set end_name [[$end_iterm getMTerm] getName]
    }
    set start_iterm NULL
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        set start_iterm $iterm
        break
      }
    }
    if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set class sram_input
    } elseif {$start_iterm eq "NULL"} {
      set class from_port
    } elseif {$end_name eq "SI"} {
      set class scan_input
    } else {
      set end_clock [expr {$end_inst eq "NULL" ? "NULL" : [$end_inst findITerm CLK]}]
      set start_branch [clock_branch $start_iterm]
      set end_branch [expr {$end_clock eq "NULL" ? "" : [clock_branch $end_clock]}]
      if {$end_clock eq "NULL"} {
        set class other
      } elseif {$start_branch eq $end_branch} {
        set class same_branch
      } else {
        set class across_branches
      }
    }
    dict incr counts $class
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set handle [open $file a]
  puts $handle "$title: hold endpoints under $margin ps by class"
  foreach class [lsort [dict keys $counts]] {
    puts $handle [format "  %-16s %6d  worst %+.1f ps" $class [dict get $counts $class] [dict get $worst $class]]
  }
  close $handle
}
