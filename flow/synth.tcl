# Synthesis
yosys -import

set build $::env(BUILD_DIR)
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set lvt_libs {}
foreach lib $::env(LIBERTY_LVT) {
  lappend lvt_libs -liberty $lib
}
set macro_libs {}
foreach lib $::env(LIBERTY_MACROS) {
  lappend macro_libs -liberty $lib
}

# Read kit cells and SRAMs as black boxes
foreach lib [concat $::env(LIBERTY_LVT) $::env(LIBERTY_MACROS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate with one module per instance
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -G $parameter
}
read_slang --top $::env(SYNTH_TOP) --keep-hierarchy {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $::env(SYNTH_TOP)

# Keep the units that the top instantiates, flatten everything inside them
# Each unit is mapped on its own, so that its cells carry the unit's name into the flat netlist for the bands.
setattr -mod -set keep_hierarchy 1 $::env(SYNTH_TOP)/t:* %M
flatten

# Generic synthesis
# Skip the generic ABC pass: the mapped ABC run below sees the real cells and the clock period.
synth -top $::env(SYNTH_TOP) -booth -extra-map +/choices/kogge-stone.v -noabc
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops, DFFHQN only
dfflibmap -liberty $::env(LIBERTY_SEQ_LVT) {*}$dont_use
opt
setundef -zero

# Map logic to LVT cells for the core clock
abc -D $::env(SYNTH_CLOCK_PS) {*}$lvt_libs {*}$dont_use
opt_clean -purge

# Tie constants, one cell a unit
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# Name cells, so that each keeps its unit's name once flat
yosys rename -enumerate -pattern cell_% t:*

# Report cells by unit
tee -q -o $build/reports/1_synth_units.txt stat {*}$lvt_libs {*}$macro_libs

# Flatten the units
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped
tee -q -o $build/reports/1_synth_stat.txt stat {*}$lvt_libs {*}$macro_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
