# Hand-off views of the finished block for chip integration
source flow/closing.tcl

set source_dir [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "$build_dir/final"}]
set out_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set database $source_dir/$design.odb
set spef $source_dir/$design.spef
file mkdir $out_dir

# The chip also gets a typical model for its power and clock budgets. The
# closing stages read no typical views, so the cells' TT libraries are taken
# from the kit here, and the SRAMs keep their one typical view.
set model_corners [concat $corners {typical TT}]

proc kit_typical_libs {} {
  global platform_dir vt_flavors lib_dir macro_masters
  set libs {}
  foreach vt $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
      if {![llength $found]} {
        error "handoff: no TT view of $group $vt in $platform_dir/lib/NLDM"
      }
      lappend libs [lindex $found 0]
    }
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

# Timing model of one corner in func mode. Only that corner's views are
# loaded, because with both loaded the fast model took the slow corner's
# clock-to-output. The input driver is left out of the constraints, because
# write_timing_model adds the clock port's driver to every arc.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  if {$corner eq "typical"} {
    set corner_libs [dict create $corner [kit_typical_libs]]
  } else {
    set corner_libs [dict create $corner [dict get $corner_libs $corner]]
  }
  read_corner_views
  read_db $database
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  set ::timing_model_view 1
  read_mode_sdc func
  set suffix [dict get $model_corners $corner]
  set model_file $out_dir/${design}_$suffix.lib
  write_timing_model -library_name ${design}_$suffix -cell_name $design $model_file

  # Bit names can come out with escaped brackets (rx_data\[0\]), which
  # OpenSTA reads back with the backslashes, so that they would match neither
  # the netlist's ports nor the abstract's pins. Any escapes are taken out.
  set handle [open $model_file]
  set text [read $handle]
  close $handle
  set handle [open $model_file w]
  puts -nonewline $handle [string map {\\[ [ \\] ]} $text]
  close $handle
  exit
}

# Constraints of one mode, written out with the built tree's reference pins,
# so that they no longer need the sign-off helpers
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_corner_views
  read_db $database
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set sdc_file $out_dir/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 3 $sdc_file.full

  # The fast corner reads the SRAM views under the names of their run-time
  # copies (<macro>_FF), which the chip does not have. Their derate lines are
  # dropped, and the lines on the kit's own library names stay.
  set copies "([join $macro_masters |])_FF/"
  set input [open $sdc_file.full]
  set output [open $sdc_file w]

  # write_sdc drops the reason of the reset bound, which the tester must keep
  if {$mode eq "capture"} {
    puts $output "# rst_n and presetn stay constant from the last shift cycle through the capture pulse,"
    puts $output "# so they are bounded by one core period and have no hold check."
  }
  while {[gets $input line] >= 0} {
    if {![regexp $copies $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $sdc_file.full
  exit
}

# One view in a fresh session of this script
proc run_session {variable value} {
  set ::env($variable) $value
  exec openroad -no_init -no_splash -exit -threads [thread_count] flow/handoff.tcl >@ stdout 2>@ stderr
  unset ::env($variable)
}

read_db $database
set block [ord::get_db_block]
set manifest {}

# Abstract. VDD and VSS get pins of their M8 and M9 straps only, which keeps
# the tool from listing the whole grid with its vias as supply pins.
set supply_layers {M8 M9}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $bpin setPlacementStatus FIRM
}
set lef_file $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The tool obstructs every layer it finds, implants and the supply layers
# included, up to the cells' extent. The obstructions are rewritten as the
# whole die on the routing layers of the block.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rect [format "RECT %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstructions "  OBS\n"
foreach layer $obstructed_layers {
  append obstructions "    LAYER $layer ;\n      $rect\n"
}
append obstructions "  END\n"
set handle [open $lef_file]
set text [read $handle]
close $handle
if {[regsub {  OBS\n.*?\n  END\n} $text $obstructions text] != 1} {
  error "handoff: no obstruction section in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
dict set manifest $design.lef [list hand-off \
  "Abstract: signal pins on M4 and M5, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed over the die"]

# Timing models
foreach {corner suffix} $model_corners {
  run_session HANDOFF_CORNER $corner
  set cells [expr {$corner eq "typical" ? "cells from the kit's TT views" : "cells from the run-time views"}]
  dict set manifest ${design}_$suffix.lib [list hand-off \
    "Timing model in func mode at the $corner corner ($suffix), $cells, SRAMs from their typical view"]
}

# Constraints
set mode_names {
  func "functional mode"
  shift "scan shift, clk and pclk in phase at 10 ns"
  capture "scan capture at speed"
  mbist "memory BIST at speed, BIST multiplexers switched to BIST"
  tap "TAP access, BIST multiplexers left free"
}
foreach mode {func shift capture mbist tap} {
  run_session HANDOFF_MODE $mode
  dict set manifest ${design}_$mode.sdc [list hand-off \
    "Constraints of [dict get $mode_names $mode], clocks propagated"]
}

# Views of the final stage, copied by content, so that a linked source still
# leaves a file in the hand-off
foreach {extension text} {
  gds "Layout, the SRAMs as empty cells"
  v "Netlist without supply pins"
  spef "Parasitics extracted from the routed database, for every corner"
  scan_chains "Scan chains, one a line: index, scan_in, scan_out, then the elements in order"
} {
  set copy $out_dir/$design.$extension
  file delete $copy
  exec cp -L $source_dir/$design.$extension $copy
  dict set manifest $design.$extension [list final $text]
}

# Test access: the network's ICL and the BIST program's PDL
foreach {name text} {
  yotei_dmap.icl "IEEE 1687 description of the TAP, the SIB network and the BIST registers"
  mbist.pdl "PDL program of the memory BIST run on all twelve SRAMs"
} {
  file copy -force test/$name $out_dir/$name
  dict set manifest $name [list checkout $text]
}

# Provenance. The commit is the checkout's HEAD at hand-off time, marked
# dirty when tracked files differ from it. The final stage's run is named by
# the key that flow/stage.py keeps for it, which fixes the database.
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit -dirty
}
set final_key none
if {[file exists $source_dir/inputs.sha256]} {
  set final_key [string trim [exec cat $source_dir/inputs.sha256]]
}
set makers [dict create \
  hand-off "flow/handoff.tcl from the final database" \
  final "final stage, copied" \
  checkout "checkout, copied from test/"]

set handle [open $out_dir/MANIFEST w]
puts $handle "# Hand-off views of $design in $out_dir"
puts $handle "# commit  $commit"
puts $handle "# run     final stage in $source_dir, inputs.sha256 $final_key"
puts $handle "# Each view: name, what made it, commit, run, contents"
dict for {name entry} $manifest {
  lassign $entry maker text
  set run [expr {$maker eq "checkout" ? "checkout" : "final [string range $final_key 0 15]"}]
  puts $handle [format "%-26s | %-40s | %s | %s | %s" $name [dict get $makers $maker] $commit $run $text]
}
close $handle
puts [exec cat $out_dir/MANIFEST]
