# Synthesized netlist against the RTL, register by register, with scan_en held low.
# It stands in for the rtl check of sign-off, which pairs the QN-only flops
# with their RTL registers in the wrong polarity.
yosys -import
source flow/yotei_dmap/setup.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set rtl_files $::env(RTL_FILES)
set decode_width $::env(DECODE_WIDTH)
set held_low [expr {[info exists ::env(HELD_LOW)] ? $::env(HELD_LOW) : "scan_en"}]
set register_map [expr {[info exists ::env(REGISTER_MAP)] ? $::env(REGISTER_MAP) : ""}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_dir/rtl_equiv"}]
file mkdir $out_dir

# Registers and ports are matched by net name. The flow names each flop's
# output net after its RTL register, so the QN-only flops compare in the
# RTL's polarity here, whatever the flop stores on its D side.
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
# and stay black boxes, as in the reference. The other cells lose their
# instance names before techmap, because a named cell would give its pin
# and state nets public names (held[1]_reg.IQN) that can stand in for the
# netlist's own net names and hide them from the matching.
foreach lib [list $synth_flop_lib $synth_logic_lib] {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
design -stash cells
foreach lib [concat [list $synth_flop_lib $synth_logic_lib] $macro_libs] {
  read_liberty -lib -ignore_miss_dir $lib
}
read_verilog $netlist
hierarchy -check -top $design
yosys rename -hide t:*_ASAP7_* t:ICG* %d
techmap -map %cells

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
