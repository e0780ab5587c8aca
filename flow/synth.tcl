# Synthesis: RTL to a flat, register-named netlist on the slow-corner cells
yosys -import
source flow/yotei_dmap/setup.tcl

set out_dir $build_dir/synth
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# A small design through the same synthesis (tests/cases/flop_polarity)
# names its own top and leaves the decoder width out; the block never sets
# SYNTH_TOP.
if {[info exists ::env(SYNTH_TOP)]} {
  set design $::env(SYNTH_TOP)
  set top_args {}
} else {
  set top_args [list -G DECODE_WIDTH=$::env(DECODE_WIDTH)]
}
set flop_map [expr {[info exists ::env(FLOP_MAP)] ? $::env(FLOP_MAP) : "flow/flops.v"}]

# Cells and macros as black boxes
foreach lib [concat [list $synth_flop_lib $synth_logic_lib] $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

read_slang --top $design {*}$top_args --ignore-assertions \
  --keep-hierarchy --compat=vcs -D SYNTHESIS {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Module of every instance, for the scan script. The elaborator gives each
# instance a module of its own, named type$top.path.
set instance_map [open $out_dir/$design.instances w]
foreach module [tee -q -s result.string ls] {
  if {[regexp "^(\\w+)\\\$$design\\.(\\S+)\$" $module -> type path]} {
    puts $instance_map "$path $type"
  }
}
close $instance_map

# Coarse synthesis, flattened
synth -top $design -flatten -noabc -run :fine
opt_clean -purge

# Fine synthesis with parallel-prefix carries, because Yosys's default ripple
# carry chains are far too deep for the core period
synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Register names: one bit a wire, and each flop named after the register.
# Ports stay buses, as the RTL declares them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Rising-edge flops go to DFFHQNx1 only, which has a scan twin, through our
# own map. Enables and synchronous resets become logic first. The TAP's
# asynchronous and falling-edge flops are left to dfflibmap.
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 \
  -cell \$_DFF_NN0_ 01 -cell \$_DFF_NN1_ 01 -cell \$_DFFSR_PNN_ 01 -cell \$_DFFSR_NNN_ 01
techmap -map $flop_map
simplemap
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# Logic mapping for delay at the core period. ABC gets one merged library,
# because on the merged cache that Yosys builds from several files its
# mapper crashes or silently drops inverters.
setundef -zero
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle [join [list strash &get\ -n &fraig\ -x &put scorr dc2 strash &get\ -n &dch\ -f \
  "&nf -D $synth_clock_ps" &put buffer\ -c topo stime\ -c upsize\ -c dnsize\ -c] "\n"]
close $handle
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9"
close $handle
abc -script $abc_script -constr $abc_constraints -liberty $synth_logic_lib {*}$dont_use_args
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
tee -o $out_dir/check.rpt check -assert -mapped
set liberty_args {}
foreach lib [concat [list $synth_flop_lib $synth_logic_lib] $macro_libs] {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/stat.rpt stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
