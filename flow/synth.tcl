# Synthesis
yosys -import
source $::env(FLOW_CFG)
source flow/sources.tcl
set out $::env(FLOW_OUT)

# read cells and macros
set libs [concat [list $kit(lib,slow)] $synth(macro_libs)]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read RTL
lassign [level_sources $design(top)] files includes
set slang [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design(top)]
foreach dir $includes { lappend slang -I$dir }
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend slang --blackboxed-module $cell
}
foreach module $synth(blackboxes) { lappend slang --blackboxed-module $module }
read_slang {*}$slang {*}$files
setattr -unset init
hierarchy -check -top $design(top)

# synthesise with hierarchy
synth -top $design(top) -run :fine
opt_clean -purge
synth -top $design(top) -noabc -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# map flops and logic
set dont_use {}
foreach cell $kit(dont_use) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $kit(lib,slow) {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $synth(abc_driver)"
puts $constraints "set_load $synth(abc_load_ff)"
close $constraints
abc -script $synth(abc_script) -liberty $kit(lib,slow) {*}$dont_use \
    -constr $out/abc.constr -D $synth(clock_period_ps)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)

# count cells per unit
set stat_libs {}
foreach lib $libs { lappend stat_libs -liberty $lib }
tee -o $out/cells_by_unit.rpt stat -top $design(top) {*}$stat_libs

# flatten below the level
flatten
opt_clean -purge
splitnets
insbuf -buf {*}$kit(min_buffer)
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/cells.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Drop the parameter lists that the black boxes keep, which the timer's netlist reader cannot parse.
set handle [open $out/1_synth.v]
set netlist [read $handle]
close $handle
foreach module $synth(blackboxes) {
    regsub -all "(\\m$module) #\\(\[^;\]*?\\n  \\) " $netlist {\1 } netlist
}
set handle [open $out/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
