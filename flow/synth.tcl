yosys -import

set out $::env(STAGE_DIR)
set slow_lib $::env(SLOW_LIB)
set dont_use {
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# CELLS AND MACROS AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach lib $::env(MACRO_LIBS) { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# RTL
set top $::env(DESIGN_TOP)
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions]
foreach dir $::env(RTL_INC) { lappend slang_args -I $dir }
foreach define $::env(RTL_DEFINES) { lappend slang_args -D $define }
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Lanes and the slip controller stay apart until the netlist is mapped, so that their cells
# carry the instance name for the placement regions, and no register is shared between lanes.
setattr -set keep_hierarchy 1 $top/c:gen_lane* $top/c:u_slip

# GENERIC SYNTHESIS
# Multipliers are Booth coded, no adder cells are mapped and ABC runs once, for area, after
# flop mapping. The stock adder map missed the multipliers by 1.9 ns and the slip decision by
# 6.8 ns at the slow corner, and delay-driven mapping doubled the cell count for slack that
# 75 MHz does not need.
synth -flatten -booth -top $top -noabc -run :fine
opt -fast -full
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print

# Keep register names so that equivalence can match them.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS AND GATES
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constr "set_load 20.0"
close $constr
abc -script $::env(FLOW_DIR)/abc.script -liberty $slow_lib {*}$dont_use_args \
  -constr $out/abc.constr -D [expr {$::env(CLK_SMP_PERIOD) * 1000}]
yosys rename -enumerate -pattern g% c:*
setattr -unset keep_hierarchy $top/c:gen_lane* $top/c:u_slip
flatten
splitnets
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS AND NETLIST
tee -o $out/check.rpt check -assert -mapped
set stat_args [list -liberty $slow_lib]
foreach lib $::env(MACRO_LIBS) { lappend stat_args -liberty $lib }
tee -o $out/stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
