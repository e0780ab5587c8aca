# Synthesized netlist against the RTL, register by register, with scan_en held low.
# It is the project's own second reading beside sign-off's rtl check, which
# had read the flops of release v1.0 as complements of their registers.
yosys -import
source flow/yotei_dmap/setup.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set rtl_files $::env(RTL_FILES)
set decode_width $::env(DECODE_WIDTH)
set held_low [expr {[info exists ::env(HELD_LOW)] ? $::env(HELD_LOW) : "scan_en"}]
set register_map [expr {[info exists ::env(REGISTER_MAP)] ? $::env(REGISTER_MAP) : ""}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_dir/rtl_equiv"}]
file mkdir $out_dir

# Registers and ports are matched by name. Each flop is named after its RTL
# register (X_reg) and stores the register's value, while its QN output and
# the inverter after it carry numbered nets. The flop's state net gets the
# register's name (X) here, so every register is a point of the proof,
# one-hot state registers too.
proc flat_top {name} {
  global held_low
  hierarchy -check -top $name
  flatten -noscopeinfo
  foreach port $held_low {
    delete -port $name/$port
    connect -set $port 1'b0
  }

  # Clock gates and SRAMs become ports: their inputs are compared, and
  # their outputs are shared between the two designs
  expose -evert t:* t:\$* %d
}

proc bit_level {} {
  async2sync
  dffunmap
  opt_clean
  splitnets
  opt_clean
}

# Reference: the RTL as synthesis reads it
foreach lib [concat [list $synth_flop_lib $synth_logic_lib] $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_slang --top $design -G DECODE_WIDTH=$decode_width --ignore-assertions \
  --keep-hierarchy --compat=vcs -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
yosys proc

# Arrays become registers named word by word (c_control[0][15]), as in synthesis
memory -nomap
memory_map
flat_top $design

# State machines get the encoding that synthesis gave them (one-hot for
# u_tap.state and u_apb_regs.apb_state). The recoding itself is Yosys's in
# both designs and is not checked here.
opt -nodffe -nosdff
fsm
bit_level
yosys rename $design gold
design -stash gold

# Netlist with the kit's cell functions. Clock gates have none in Liberty
# and stay black boxes, as in the reference. The other cells but the flops
# lose their instance names before techmap, because a named cell would give
# its pin nets public names (_30102_.Y) that can stand in for the netlist's
# own net names and hide them from the matching.
foreach lib [list $synth_flop_lib $synth_logic_lib] {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
# The flip-flops from models written from their Liberty, with a state net
# that holds the register's value (the kit's own groups hold its complement
# and leave the true state net undriven)
read_verilog -overwrite scripts/rtl_equiv_flops.v
yosys proc
design -stash cells
foreach lib [concat [list $synth_flop_lib $synth_logic_lib] $macro_libs] {
  read_liberty -lib -ignore_miss_dir $lib
}
read_verilog $netlist
hierarchy -check -top $design
set flops {}
foreach name [tee -q -s result.string select -list t:DFF*_ASAP7_* t:SDF*_ASAP7_*] {
  lappend flops [lindex [split $name /] end]
}
if {[llength $flops] == 0} {
  error "no flop in $netlist"
}
yosys rename -hide t:*_ASAP7_* t:ICG* %d t:DFF*_ASAP7_* %d t:SDF*_ASAP7_* %d
techmap -map %cells

# The state net of each flop (IQ of its model) takes the register's name,
# and the flop's pin nets are hidden so that they can't stand in for
# another net's name. Names are looked up in lists, since a selection
# pattern reads brackets as a character class.
set wires [dict create]
foreach name [tee -q -s result.string select -list w:*] {
  dict set wires [lindex [split $name /] end] 1
}
set named 0
yosys cd $design
foreach flop $flops {
  if {![regexp {^(.*)_reg$} $flop -> register]} {
    error "flop $flop is not named after a register"
  }
  if {![dict exists $wires $flop.IQ]} {
    error "flop $flop has no state net $flop.IQ: its cell has no model in scripts/rtl_equiv_flops.v"
  }
  if {![dict exists $wires $register]} {
    yosys rename $flop.IQ $register
    incr named
  }
}
yosys cd ..
log "rtl_equiv: $named of [llength $flops] flops named after their registers by their state net"
yosys rename -hide w:*_reg.*

# Numbered nets of synthesis (_00787_) must not win over the register's own
# name where a buffer makes them one net
yosys rename -hide w:_*_
flat_top $design
bit_level
yosys rename $design gate
design -stash gate

# Proof
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv

# Registers that synthesis merged, and whose RTL names are gone from the
# netlist, are paired by hand: a row holds the RTL register and the
# netlist net that carries it. A wrong row fails like any other point.
if {$register_map ne ""} {
  set handle [open $register_map]
  yosys cd equiv
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line gold gate
    equiv_add ${gold}_gold ${gate}_gate
  }
  yosys cd ..
  close $handle
}

set points [llength [tee -q -s result.string select -list t:\$equiv]]
if {$points == 0} {
  error "no net of the netlist matches the RTL by name"
}
equiv_simple -undef -short -seq 2
equiv_induct -undef -seq 2
tee -o $out_dir/status.rpt equiv_status
equiv_status -assert
