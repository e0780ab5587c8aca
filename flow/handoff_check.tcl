# Hand-off views read back as the chip team reads them, in a fresh session
source flow/yotei_dmap/setup.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set lef_file [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$design.lef"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/handoff"}]
set netlist_file $handoff_dir/$design.v
set model_files {}
foreach suffix {TT SS FF} {
  lappend model_files $handoff_dir/${design}_$suffix.lib
}
file mkdir $check_dir
set report [open $check_dir/handoff_check.rpt w]
set failures 0

proc result {name passed text} {
  global failures report
  set line "handoff-check: [expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $report $line
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures report
  if {$failures} {
    result summary 0 "$failures checks failed"
    close $report
    exit 1
  }
  result summary 1 "every check passed"
  close $report
}

# Views
foreach file [concat [list $lef_file $netlist_file] $model_files] {
  if {![file exists $file]} {
    result files 0 "missing $file"
  }
}
if {$failures} {
  finish
}

# Ports of the netlist's top, bit by bit
proc netlist_ports {file} {
  global design
  set handle [open $file]
  set bits {}
  set buses {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$design\\s*\\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set bits $name $direction
      } else {
        dict set buses $name [list $msb $lsb]
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          dict set bits "$name\[$index\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\w*\s+\\?[A-Za-z_]} $line]} {
      break
    }
  }
  close $handle
  return [list $bits $buses]
}
lassign [netlist_ports $netlist_file] netlist_bits netlist_buses
if {![dict size $netlist_bits]} {
  result netlist 0 "no ports of module $design in $netlist_file"
  finish
}

# One-instance wrapper, as the chip would instantiate the block
set wrapper_file $check_dir/${design}_integration.v
set handle [open $wrapper_file w]
set names {}
set declarations {}
dict for {bit direction} $netlist_bits {
  set name [regsub {\[\d+\]$} $bit {}]
  if {$name in $names} continue
  lappend names $name
  if {[dict exists $netlist_buses $name]} {
    lassign [dict get $netlist_buses $name] msb lsb
    lappend declarations "  $direction \[$msb:$lsb\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
}
puts $handle "module ${design}_integration ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle ""
set connections {}
foreach name $names {
  lappend connections "    .$name ($name)"
}
puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

# Fresh session of the chip's kind
read_lef $tech_lef
read_lef $lef_file
foreach file $model_files {
  read_liberty $file
}
read_verilog $wrapper_file
set linked [expr {![catch {link_design ${design}_integration} message]}]
result link $linked [expr {$linked ? "${design}_integration links the block from the abstract and the TT model" : $message}]

# Pins of the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result abstract 0 "$lef_file has no macro $design"
  finish
}
set lef_bits {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] $mterm
  } else {
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# Pins of each timing model, with the range of every bus
proc model_pins {library} {
  global design
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    return {}
  }
  set bits {}
  set buses {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb
      dict set buses [$port name] [list $msb $lsb]
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set bits [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set bits [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  return [list $bits $buses]
}

set views [dict create netlist $netlist_bits LEF $lef_bits]
foreach file $model_files {
  set suffix [regsub {.*_(\w+)\.lib$} $file {\1}]
  set library [sta::find_liberty ${design}_$suffix]
  if {$library eq "NULL"} {
    result model_$suffix 0 "$file holds no library ${design}_$suffix"
    continue
  }
  lassign [model_pins $library] model_bits model_buses
  dict set views $suffix $model_bits
  set differing {}
  dict for {name range} $netlist_buses {
    if {![dict exists $model_buses $name] || [dict get $model_buses $name] ne $range} {
      lappend differing $name
    }
  }
  dict for {name range} $model_buses {
    if {![dict exists $netlist_buses $name]} {
      lappend differing $name
    }
  }
  result buses_$suffix [expr {![llength $differing]}] [expr {[llength $differing] ? \
    "buses that differ from the netlist: [lsort -unique $differing]" : \
    "[dict size $model_buses] buses with the netlist's ranges"}]
}

# Pins of the linked instance
if {$linked} {
  set instance [[ord::get_db_block] findInst u_block]
  set linked_bits {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      result connection 0 "u_block/[$mterm getName] is left unconnected in the wrapper"
    }
    dict set linked_bits [$mterm getName] [string tolower [$iterm getIoType]]
  }
  dict set views instance $linked_bits
}

# Every bit in every view with one direction
set all_bits {}
dict for {view bits} $views {
  set all_bits [concat $all_bits [dict keys $bits]]
}
set all_bits [lsort -dictionary -unique $all_bits]
set disagreements {}
foreach bit $all_bits {
  set missing {}
  set directions {}
  dict for {view bits} $views {
    if {[dict exists $bits $bit]} {
      lappend directions [dict get $bits $bit]
    } else {
      lappend missing $view
    }
  }
  if {[llength $missing]} {
    lappend disagreements "$bit missing from [join $missing {, }]"
  } elseif {[llength [lsort -unique $directions]] != 1} {
    lappend disagreements "$bit has directions [join $directions {, }] in [join [dict keys $views] {, }]"
  }
}
foreach line $disagreements {
  puts $report "  $line"
}
result pins [expr {![llength $disagreements]}] [expr {[llength $disagreements] ? \
  "[llength $disagreements] bits disagree: [join [lrange $disagreements 0 9] {; }]" : \
  "[llength $all_bits] bits with the same names and directions in [join [dict keys $views] {, }]"}]

# Outline
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set outline [format "%.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
set aspect [expr {$height / double($width)}]
result outline [expr {[$master getType] eq "BLOCK" && $width > 0 && abs($aspect / $aspect_ratio - 1) < 0.02}] \
  "CLASS [$master getType], $outline, height over width [format %.3f $aspect] against $aspect_ratio"

# Pin sides and layers
proc expected_side {bit} {
  global pin_sides
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $bit]} {
        return $side
      }
    }
  }
  return none
}

set side_layers [dict create west $pin_layer_side east $pin_layer_side south $pin_layer_south]
set misplaced {}
set counts {}
puts $report "pin side layer"
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set bit [$mterm getName]
  set sides {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} { lappend sides west }
      if {[$box xMax] == $width} { lappend sides east }
      if {[$box yMin] == 0} { lappend sides south }
      if {[$box yMax] == $height} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  set layers [lsort -unique $layers]
  set side [expected_side $bit]
  puts $report "$bit [join $sides ,] [join $layers ,]"
  if {$side eq "none" || $sides ne [list $side] || $layers ne [list [dict get $side_layers $side]]} {
    lappend misplaced "$bit on [join $sides ,] [join $layers ,], expected $side"
  } else {
    dict incr counts "$side [join $layers]"
  }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? \
  "[llength $misplaced] pins off their side or layer: [join [lrange $misplaced 0 9] {; }]" : \
  "[join [lmap {key count} $counts {string cat "$count $key"}] {, }]"}]

# Routing layers of the block, and the top mesh of the power grid
set tech [[ord::get_db] getTech]
set bottom [[$tech findLayer $min_routing_layer] getRoutingLevel]
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set block_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
    lappend block_layers [$layer getName]
  }
}
set mesh_layers {M8 M9}

# Obstructions over the whole outline on the block's layers, none above
set covered {}
set stray {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in $block_layers && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  } elseif {$layer ni $block_layers} {
    lappend stray $layer
  }
}
set uncovered {}
foreach layer $block_layers {
  if {$layer ni $covered} {
    lappend uncovered $layer
  }
}
set obstruction_text "whole outline on [join [lsort -unique $covered] { }]"
if {[llength $uncovered]} {
  append obstruction_text ", [join $uncovered { }] not covered"
}
if {[llength $stray]} {
  append obstruction_text ", obstructions on [join [lsort -unique $stray] { }] above the block's layers"
}
result obstructions [expr {![llength $uncovered] && ![llength $stray]}] $obstruction_text

# Supply pins on the mesh layers only, both of them
set supply_text {}
set supply_ok [expr {[lsort [dict keys $supply_pins]] eq {VDD VSS}}]
dict for {name mterm} $supply_pins {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [lsort $mesh_layers]} {
    set supply_ok 0
  }
  lappend supply_text "$name [string tolower [$mterm getSigType]] on [join $layers { }]"
}
result supply_pins $supply_ok "[join $supply_text {, }]; expected VDD and VSS on [join $mesh_layers { }]"

finish
