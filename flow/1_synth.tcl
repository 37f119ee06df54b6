yosys -import
source flow/meshlet_binner/setup.tcl
set out $::env(BUILD_DIR)

# cells and macros as black boxes, slow corner
set libs [corner_libs SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The steps of Yosys's synth script, with -keepdc on every opt. Flops start unknown, so
# -keepdc keeps opt_merge from merging flops of equal content. Merged, the replicated
# selects and bank enables left the comparison with the RTL 104 registers it could not
# pair, and 1,537 registers downstream of them that it could not prove.

# coarse, flat
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
fsm
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc

# Without widening, the flops of an unpacked array are named element first, as in the RTL.
memory -nomap -nowiden
opt_clean

# fine
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -keepdc -fast
hierarchy -check
check
chformal -remove
delete {t:$print}
opt -keepdc -purge

# Flops take the name of the register they hold, so that the layout and the proofs can find them.
splitnets
yosys rename -wire {t:$_*DFF*}

# flops on LVT
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt -keepdc
setundef -zero

# logic mapped for delay over all three flavours
# The platform's area script steps are used on purpose: its 'map' step is delay-driven, while
# the speed script rebuilt the hand-written prefix adders as carry chains (run record Mapping
# script). 'map' gets a fixed target just above the depth that the design reaches, because
# without one it holds every path to whatever depth its choices give, and that moves with the
# order of the netlist (run record Release 1.2 clock and mapping repairs). The stage fails when
# the target cannot be met, since 'map' then falls back to that depth.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set map_script "+strash;dch;map -D $synth_map_target_ps -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
tee -o $out/1_synth.abc.txt abc -script $map_script {*}$lib_args {*}$dont_use -constr $constraints
set file [open $out/1_synth.abc.txt]
set abc_log [read $file]
close $file
if {![regexp {ABC: \+ map} $abc_log]} {
  error "synthesis: no map step in the ABC log"
}
if {[regexp {Cannot meet the target required times} $abc_log]} {
  error "synthesis: map cannot meet its target of $synth_map_target_ps ps"
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/1_synth.check.txt check
tee -o $out/1_synth.stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
