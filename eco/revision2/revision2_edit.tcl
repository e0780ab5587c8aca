# Revision 2 as a logic patch on the revision 1 database: loop holdover on
# loss of block lock, and the new ID and IDCODE revision fields.
#
# Every signal is taken from a register output (QN, the complement of the
# register's value) or from a port, found by name. Each changed endpoint
# keeps its old cone and gets one gate in front of its pin:
#   running2 = running1 & block_lock & ~holdover, so every step strobe, the
#   enable of every loop clock gate and the frame taken are ANDed with
#   go = ~lock_out & ~holdover, and with go | ~rst_n where the old enable
#   also opens for the reset; the phase gate also opens in the resume cycle.
#   ID bits 0 and 1, and IDCODE bits 28 and 29, differ between the
#   revisions, and both constants reach only their own register's D cone,
#   so those D pins get an XOR with the decode that selects the constant.

set eco_prefix eco2_
# A new pin farther than this from its signal's driver reads the signal
# through a buffer next to the driver (eco_buffer_far_loads)
set eco_far_load_um 25
# Hold goal of the revision 2 sign-off (hold_slack_ns, 0.006 ns), in ps.
# After a whole-block route a hold round mends only where an endpoint lies
# under it, and then to the stage's margin ($eco_hold_margin).
set revision2_hold_goal 6

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision2: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision2: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# A new gate next to a reference instance, its output on a new net
proc eco_gate {master name inputs near} {
  global eco_prefix eco_new_cells
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "revision2: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $eco_prefix$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${eco_prefix}${name}_out]
  [$inst findITerm Y] connect $output
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_new_cells $inst
  return $output
}

# A gate in front of an input pin, its other input from the patch
# The gate takes the pin's place on its old net, so that net's wire keeps
# its reach; the gate's pin is listed in eco_moved_sinks.
proc eco_gate_pin {inst_name pin master old_pin other_pins name} {
  global eco_prefix eco_moved_sinks
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set output [eco_gate $master $name [concat [list $old_pin $old] $other_pins] $inst]
  $iterm connect $output
  dict set eco_moved_sinks $eco_prefix$name/$old_pin 1
  return $output
}

# The net that a port's signal leaves its logic on, ahead of port buffers
proc eco_port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "revision2: port $port has no driver"
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "revision2: port $port is buffered more than 8 times"
}

# The core reset, asserted high: the gate that reads test_mode and the core
# reset synchronizer's last stage, whose value is 0 with the reset released
# and 1 with it held, as the timer's constant propagation reads it
proc eco_core_reset {} {
  set settle [eco_inst u_core_rst.settle_1_reg]
  set settle_net [[$settle findITerm QN] getNet]
  set qn [get_pins u_core_rst.settle_1_reg/QN]
  set found {}
  foreach iterm [$settle_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    set output [$gate findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pin [get_pins [$gate getName]/Y]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 $qn
    set released [sta::pin_sim_logic_value $pin]
    set_case_analysis 1 $qn
    set held [sta::pin_sim_logic_value $pin]
    unset_case_analysis $qn
    unset_case_analysis [get_ports test_mode]
    if {$released eq "0" && $held eq "1"} {
      lappend found [$output getNet]
    }
  }
  if {[llength $found] != 1} {
    error "revision2: [llength $found] nets carry the core reset asserted high"
  }
  return [lindex $found 0]
}

# The last stage of a two-flop synchronizer: the flop whose D its partner's
# output reaches
proc eco_sync_output {prefix} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$prefix*_reg" [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 2} {
    error "revision2: synchronizer $prefix has [llength $flops] flops"
  }
  foreach flop $flops {
    set partner [lindex $flops [expr {1 - [lsearch $flops $flop]}]]
    set net [[$flop findITerm D] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL" && [$driver getInst] eq $partner} {
      return $flop
    }
  }
  error "revision2: no last stage found in $prefix"
}

proc revision2_patch {tap_capture_flop} {
  global scan_flop eco_new_cells eco_new_flops eco_moved_sinks
  set block [ord::get_db_block]
  set eco_new_cells {}
  set eco_new_flops {}
  set eco_moved_sinks {}
  set loop [eco_inst u_clock_recovery.u_phase_gate.u_icg]
  set flop_master [[ord::get_db] findMaster $scan_flop]

  # New registers on an ungated leaf of clk, near the loop; the clock and
  # scan pins are connected later
  set holdover [odb::dbInst_create $block $flop_master u_clock_recovery.holdover_reg]
  lappend eco_new_flops $holdover
  set delivered {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set flop [odb::dbInst_create $block $flop_master "u_clock_recovery.delivered\\\[$lane\\\]_reg"]
    lappend delivered $flop
    lappend eco_new_flops $flop
  }
  foreach flop $eco_new_flops {
    set output [odb::dbNet_create $block "eco2_[string map {. _ \\ {} [ _ ] {}} [$flop getName]]_qn"]
    [$flop findITerm QN] connect $output
    lassign [$loop getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
  }
  set holdover_n [[$holdover findITerm QN] getNet]

  # Lock: the gearbox's block lock and the two BIST selects
  set lock_n [eco_pin_net block_lock_reg QN]
  set ingress_n [[[eco_sync_output u_mbist.u_in_enable_sync.] findITerm QN] getNet]
  set egress_n [[[eco_sync_output u_mbist.u_eg_enable_sync.] findITerm QN] getNet]
  set reset [eco_core_reset]
  set bist [eco_gate NAND2x1_ASAP7_75t_L bist [list A $ingress_n B $egress_n] $loop]
  set lock_in [eco_gate NOR2x1_ASAP7_75t_L lock_in [list A $lock_n B $bist] $loop]
  set lock_out [eco_gate INVx1_ASAP7_75t_L lock_out [list A $lock_in] $loop]
  set go [eco_gate AND2x2_ASAP7_75t_L go [list A $lock_in B $holdover_n] $loop]
  set go_or_reset [eco_gate OR2x2_ASAP7_75t_L go_or_reset [list A $go B $reset] $loop]
  set running_reset [eco_gate NOR2x1_ASAP7_75t_L released_in_lock [list A $reset B $lock_out] $loop]

  # Resume: a frame start in lock once every lane has delivered
  set valid_n [eco_pin_net in_valid_reg QN]
  set sof_n [eco_pin_net in_sof_reg QN]
  set no_frame_start [eco_gate OR2x2_ASAP7_75t_L no_frame_start [list A $valid_n B $sof_n] $loop]
  set delivered_n {}
  foreach flop $delivered {
    lappend delivered_n [[$flop findITerm QN] getNet]
  }
  set lane_missing [eco_gate OR4x1_ASAP7_75t_L lane_missing \
    [list A [lindex $delivered_n 0] B [lindex $delivered_n 1] C [lindex $delivered_n 2] D [lindex $delivered_n 3]] $loop]
  set resume_n [eco_gate OR4x1_ASAP7_75t_L resume_n \
    [list A $lock_out B $no_frame_start C $lane_missing D $holdover_n] $loop]
  set resume [eco_gate INVx1_ASAP7_75t_L resume [list A $resume_n] $loop]

  # holdover <= ~rst_n | lock_out | holdover & ~resume
  set staying [eco_gate NOR2x1_ASAP7_75t_L staying [list A $holdover_n B $resume] $loop]
  set holdover_next [eco_gate OR3x1_ASAP7_75t_L holdover_next [list A $reset B $lock_out C $staying] $holdover]
  [$holdover findITerm D] connect $holdover_next

  # delivered <= rst_n & ~lock_out & (delivered | lane_valid)
  for {set lane 0} {$lane < 4} {incr lane} {
    set flop [lindex $delivered $lane]
    set valid [eco_port_source "tx_lane_valid\[$lane\]"]
    set valid_n [eco_gate INVx1_ASAP7_75t_L lane_valid_n_$lane [list A $valid] $flop]
    set seen [eco_gate NAND2x1_ASAP7_75t_L delivered_seen_$lane [list A [lindex $delivered_n $lane] B $valid_n] $flop]
    set next [eco_gate AND2x2_ASAP7_75t_L delivered_next_$lane [list A $running_reset B $seen] $flop]
    [$flop findITerm D] connect $next
  }

  # Step strobes and the loop's clock gates
  # freq_update drives its port, so its register takes the port's name
  foreach register {u_clock_recovery.difference_due_reg u_clock_recovery.filter_due_reg
                    u_clock_recovery.scale_due_reg u_clock_recovery.freq_due_reg freq_update_reg} {
    set name [lindex [split [string map {_reg ""} $register] .] end]
    eco_gate_pin $register D AND2x2_ASAP7_75t_L A [list B $go] ${name}_go
  }
  foreach name {difference scale} {
    eco_gate_pin u_clock_recovery.u_${name}_gate.u_icg ENA AND2x2_ASAP7_75t_L A [list B $go] ${name}_gate_go
  }
  foreach name {frame filter freq} {
    eco_gate_pin u_clock_recovery.u_${name}_gate.u_icg ENA AND2x2_ASAP7_75t_L A [list B $go_or_reset] ${name}_gate_go
  }
  eco_gate_pin u_clock_recovery.u_phase_gate.u_icg ENA AO21x1_ASAP7_75t_L A1 \
    [list A2 $go_or_reset B $resume] phase_gate_go

  # ID, bits 0 and 1: a read of address 0x000
  set apb [eco_inst u_apb_regs.core_write_reg]
  set address_n {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend address_n [eco_pin_net "u_apb_regs.core_addr\\\[$bit\\\]_reg" QN]
  }
  set low [eco_gate AND4x1_ASAP7_75t_L id_address_low [list A [lindex $address_n 0] B [lindex $address_n 1] \
    C [lindex $address_n 2] D [lindex $address_n 3]] $apb]
  set middle [eco_gate AND4x1_ASAP7_75t_L id_address_middle [list A [lindex $address_n 4] B [lindex $address_n 5] \
    C [lindex $address_n 6] D [lindex $address_n 7]] $apb]
  set high [eco_gate AND5x1_ASAP7_75t_L id_address_high [list A [lindex $address_n 8] B [lindex $address_n 9] \
    C [lindex $address_n 10] D [lindex $address_n 11] E [eco_pin_net u_apb_regs.core_write_reg QN]] $apb]
  set id_read [eco_gate AND3x1_ASAP7_75t_L id_read [list A $low B $middle C $high] $apb]
  foreach bit {0 1} {
    eco_gate_pin "u_apb_regs.response_rdata\\\[$bit\\\]_reg" D XOR2x1_ASAP7_75t_L A [list B $id_read] id_bit_$bit
  }

  # IDCODE, bits 28 and 29: Capture-DR with IDCODE in the instruction register
  set tap [eco_inst $tap_capture_flop]
  set capture_n [eco_pin_net $tap_capture_flop QN]
  set ir_n {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ir_n [eco_pin_net "u_tap.ir\\\[$bit\\\]_reg" QN]
  }
  set capture_ir1 [eco_gate NOR2x1_ASAP7_75t_L idcode_capture_ir1 [list A $capture_n B [lindex $ir_n 1]] $tap]
  set idcode_capture [eco_gate AND4x1_ASAP7_75t_L idcode_capture [list A $capture_ir1 B [lindex $ir_n 0] \
    C [lindex $ir_n 2] D [lindex $ir_n 3]] $tap]
  foreach bit {28 29} {
    eco_gate_pin "u_tap.id_shift\\\[$bit\\\]_reg" D XOR2x1_ASAP7_75t_L A [list B $idcode_capture] idcode_bit_$bit
  }
}

# A net on which a new cell reads a signal far from the signal's driver gets
# a buffer next to that driver, which takes over the far new pins: the
# driver then sees a short stub, and the buffer drives the long wire. In the
# first clean run of revision 2, sign-off's electrical check read 0.470 ns
# of slew at eco2_no_frame_start/A (Liberty's limit 0.32 ns), where the OR
# gate beside the loop read in_valid_reg's QN from the far side of the block
# on that register's own small driver. On a base net only new pins move to
# the buffer, so the base's own pins keep their timing. A gate that took an
# endpoint's place on its old net (eco_gate_pin) reads it where the endpoint
# did, so that pin keeps its net's wire and gets no buffer, whose delay would
# only lengthen the endpoint's path. Clock nets and ports are left as they
# are. Returns the new buffers.
proc eco_buffer_far_loads {new_insts max_distance_um buffer_master} {
  global eco_prefix eco_new_cells eco_moved_sinks
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "revision2: no master $buffer_master"
  }
  set new_names {}
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set nets {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  set buffers {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set box [$driver_inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![dict exists $new_names [$load getName]]} continue
      if {[dict exists $eco_moved_sinks [$load getName]/[[$iterm getMTerm] getName]]} continue
      lassign [$load getLocation] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $max_distance_um * $dbu} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${eco_prefix}far_buffer_$index]
    set output [odb::dbNet_create $block ${eco_prefix}far_buffer_${index}_out]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$dx - [$master getWidth] / 2}] [lindex [$driver_inst getLocation] 1]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend eco_new_cells $buffer
    puts "revision2: [$buffer getName] next to [$driver_inst getName] takes [llength $far] far pins of $name"
  }
  return $buffers
}

# One-hot flop of the TAP's Capture-DR state, from the FSM recoding table
# that Yosys wrote into the base synthesis log (state code 6, IEEE 1149.1)
proc tap_capture_flop {log} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Recoding FSM `\$fsm\$\\u_tap\.state[^\n]*\n[^\n]*\n((?:  [01]+ -> [-1]+\n)+)} $text -> table]} {
    error "revision2: no recoding table of the TAP state in $log"
  }
  foreach {all code onehot} [regexp -all -inline {([01]+) -> ([-1]+)} $table] {
    if {$code eq "0110"} {
      set bit [expr {[string length $onehot] - 1 - [string first 1 $onehot]}]
      return "u_tap.state\\\[$bit\\\]_reg"
    }
  }
  error "revision2: Capture-DR is not in the recoding table of $log"
}

# Pin access that an earlier session stored in the database is cleared, so
# that the router finds every access point afresh. Instances there carry
# pattern indices that their masters no longer hold (the clock recovery's
# phase gate read index 2 of a master with one stored pattern), and with
# them the router stopped on DRT-1231 or crashed writing access points back.
proc clear_stored_pin_access {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index < 64} {incr index} {
        catch {$master clearPinAccess $index}
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# Signal and clock nets of two or more pins without wires
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Detailed routing of the whole block from its global routes, in the
# session that made them: every signal and clock wire goes and the router
# routes the block again, as the base's own ECO stage does (flow/eco.tcl).
# A route of only the changed nets, with the others held as fixed metal,
# ended at 0 router violations but left corner and end-of-line spacing
# faults against held wires that sign-off's routing and drc found (first
# clean run of revision 2), and again after a hold round (18 markers on 27
# nets); every router start on a read-back database with its wires in place
# stopped on DRT-1231 at an untouched scan pin (runs/functional_eco.rst).
# So the stage mends hold before this route, and a later round that must
# mend hold again routes the whole block once more. Any stop of the router,
# a violation left, or a net left without wires fails the stage.
proc revision2_route_block {drc_file report} {
  global detail_route_iterations
  set block [ord::get_db_block]
  clear_stored_pin_access
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  set handle [open $report a]
  puts $handle "revision2: wires of $cleared more nets cleared, the block is routed again from its global routes"
  close $handle
  set start [clock seconds]
  if {[catch {detailed_route -output_drc $drc_file -droute_end_iter $detail_route_iterations \
                -drc_report_iter_step 5 -verbose 1} message]} {
    set handle [open $report a]
    puts $handle "revision2: detailed routing of the block stopped: $message"
    close $handle
    error "revision2: detailed routing of the block stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  set unrouted [unrouted_nets]
  set handle [open $report a]
  puts $handle "revision2: block routed in [expr {[clock seconds] - $start}] s, $violations violations,\
    [llength $unrouted] nets without wires"
  close $handle
  if {$violations} {
    error "revision2: $violations routing violations left after routing the block"
  }
  if {[llength $unrouted]} {
    error "revision2: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
  }
}
