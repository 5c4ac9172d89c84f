# Illkirch-MTT synthesis, at the slow corner (WC) for the 1.0 GHz core clock
yosys -import

set libs $::env(MTT_LIBS)
set out $::env(MTT_OUT)
set reports $::env(MTT_REPORTS)
set period_ps 1000

# Synthesis maps to LVT and RVT. SLVT is left to timing repair, which is held to its share of cells.
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs {*}[lsort [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
set flop_lib [glob $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_libs [list $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib $libs/fakeregfile_32x46.lib]

# Plain flops only: DFFHQx4 has no scan twin, and the SDFH twins come in after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
read_slang -D SYNTHESIS --top mtt --ignore-assertions {*}$::env(MTT_RTL)
hierarchy -check -top mtt

# generic synthesis
# Adders stay generic, so that ABC maps them for delay with the rest of the logic.
synth -flatten -top mtt -run :fine -noabc
synth -top mtt -run fine:check -noabc
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates
# The RTL brings its own ICG cells through mtt_clock_gate. Only without any does Yosys infer
# them, with the test enable on test_mode so that shift reaches every register.
if {![llength [tee -q -s result.string select -list t:ICG*]]} {
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -min_net_size 8
  yosys cd mtt
  foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
    connect -port [lindex [split $gate /] end] SE test_mode
  }
  yosys cd
}

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay at the clock period
set constr [open $out.abc.constr w]
puts $constr "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
setundef -zero
abc -D $period_ps -constr $out.abc.constr {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports and netlist
tee -o $reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out.part
file rename -force $out.part $out
