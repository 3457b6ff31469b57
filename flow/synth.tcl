yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out

# cells and macros as black boxes
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# rtl
set slang_args [list --top $design --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
check -assert

# a hardened block keeps its defaults, so its instances carry no parameter,
# which the netlist readers downstream do not accept on a black box
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print

# keep register names for equivalence; Tcl's own rename shadows the pass
splitnets
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*

# flops to DFFHQN, so that each has an SDFH twin for scan
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIBS) {
  lappend liberty -liberty $lib
}
dfflibmap {*}$liberty {*}$dont_use
opt -purge

# logic mapping, timing driven
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
setundef -zero
set script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;"
append script "buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc {*}$liberty {*}$dont_use -D $::env(PERIOD_PS) -constr $constraints -script $script
opt_clean -purge

# constants and netlist
splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# reports
set stat [tee -q -o $out/synth_stat.txt -s result.string stat {*}$liberty]
regexp {Chip area for module '\\[^']*': ([0-9.]+)} $stat -> area
regexp {^(\d+)} [tee -q -s result.string select -count t:*_ASAP7_75t_*] -> cells
regexp {^(\d+)} [tee -q -s result.string select -count t:*DFF*_ASAP7_75t_*] -> flops
regexp {^(\d+)} [tee -q -s result.string select -count t:*_ASAP7_75t_SL] -> slvt
set report [open $out/synth_report.txt w]
puts $report "$design: $cells cells, $flops flops, $slvt slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%), [format %.0f $area] um2 without macros"
close $report
