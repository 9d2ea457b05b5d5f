# DATR synthesis

yosys -import
source [file dirname [info script]]/settings.tcl
set out $::env(DATR_OUT)

# Read kit cells and macros as black boxes
foreach lib [concat $platform(libs) $platform(macro_libs)] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate the RTL
read_slang --top $synth(top) -D SYNTHESIS --ignore-assertions {*}$::env(DATR_FILES)
hierarchy -check -top $synth(top)

# Keep every kit cell that a wrapper places by hand
setattr -set keep 1 t:*_ASAP7_75t_*

# Run the coarse passes flat
synth -top $synth(top) -flatten -run :fine
synth -top $synth(top) -noabc -run fine:check
chformal -remove
delete t:\$print

# Name every flip-flop after the register it holds
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Map flip-flops and logic at the slow corner
set dont_use {}
foreach pattern $synth(dont_use) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $platform(libs) {
    lappend liberty -liberty $lib
}
set primary_seq [lsearch -inline -glob $platform(libs) *SEQ_[lindex $platform(vts) 0]_*]
dfflibmap -liberty $primary_seq {*}$dont_use
opt

setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth(abc_driver)"
puts $file "set_load $synth(abc_load)"
close $file
abc -script $synth(abc_script) -D $synth(abc_delay) -constr $constraints {*}$liberty {*}$dont_use

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell $platform(tie_high) H -locell $platform(tie_low) L
insbuf -buf $platform(buffer) A Y
check -assert -mapped

# Count the standard cells, which decide the number of lanes
regexp {\d+} [tee -q -s result.string select -count t:*] all_cells
regexp {\d+} [tee -q -s result.string select -count {*}[lmap macro $platform(macros) {string cat t: $macro}]] macro_cells
puts "synth: [expr {$all_cells - $macro_cells}] standard cells and $macro_cells macros"

# Report and write
tee -o $out/synth_stat.txt stat {*}$liberty {*}[concat {*}[lmap lib $platform(macro_libs) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
