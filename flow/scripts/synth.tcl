yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)

# cell views
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -lib $lib
}

read_slang --top $top --threads $::env(SYNTH_THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:fake*

# assertions are for simulation
chformal -remove

# coarse synthesis with booth multipliers and kogge-stone carry chains. The generic abc
# pass of synth is left out, because it remaps the prefix adders into ripple carries that
# the liberty mapping below keeps.
# arrays of registers become plain registers before synth can widen their words, which
# had merged pairs of banks' addresses into 16-bit words named unlike the rtl
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SEQ_LIB_FILE) {*}$dont_use
opt

# logic in lvt, the base flavour; placement swaps flavours by slack
setundef -zero
set liberty {}
foreach lib $::env(LOGIC_LIB_FILES) {
  lappend liberty -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(BUFFER_CELL)"
puts $file "set_load 3.9"
close $file
set script "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
set logic_dont_use {}
foreach cell $::env(DONT_USE_LOGIC) {
  lappend logic_dont_use -dont_use $cell
}
abc -D $::env(ABC_DELAY_PS) -script $script -constr $constraints {*}$liberty {*}$logic_dont_use
opt_clean -purge

# netlist clean-up
splitnets
hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf $::env(BUFFER_CELL) A Y
opt_clean -purge
check -assert -mapped

# cell count
proc count {pattern} {
  return [llength [tee -q -s result.string select -list t:$pattern]]
}
set cells [count *]
set macros [count fake*]
set logic [expr {$cells - $macros - [count BUF*] - [count TIE*]}]
set file [open $out/synth_cells.txt w]
puts $file "cells $cells"
puts $file "macros $macros"
puts $file "logic_cells $logic"
close $file
puts "cells $cells, of which $logic logic cells without buffers and ties, and $macros macros"

tee -o $out/synth_stat.txt stat {*}[concat {*}[lmap lib $::env(LIB_FILES) {list -liberty $lib}]] {*}[concat {*}[lmap lib $::env(MACRO_LIB_FILES) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
