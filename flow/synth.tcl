set top $::env(DESIGN)
set liberty_files $::env(SYNTH_LIBS)
set seq_lib [lsearch -inline $liberty_files *SEQ*]
set comb_libs [lsearch -all -inline -not $liberty_files *SEQ*]
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $liberty_files {
  yosys read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

# elaborate
yosys read_slang {*}$::env(RTL_FILES) --top $top --keep-hierarchy
yosys hierarchy -check -top $top

# drop simulation assertions
yosys chformal -remove

# generic synthesis, hierarchy kept
yosys synth -top $top -booth -noabc
yosys opt_clean -purge

# flops
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt

# gates, mapped for delay
set abc_libs {}
foreach lib $comb_libs {
  lappend abc_libs -liberty $lib
}
yosys abc -D $::env(SYNTH_PERIOD_PS) {*}$abc_libs {*}$dont_use
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge

# one tie cell per constant bit, because buffers behind a shared tie drew long wires with slews over 1 ns
yosys hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
yosys opt_clean -purge
yosys insbuf -buf {*}$::env(SYNTH_BUFFER)
yosys opt_clean -purge
yosys check -assert

# reports
set stat_libs {}
foreach lib [concat $liberty_files $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
yosys tee -q -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $top {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_synth.v
