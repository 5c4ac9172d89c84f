# Cells per unit, with the hierarchy kept: the area lever for TRACKER_ENTRIES
yosys -import

set libs $::env(MTT_LIBS)
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs {*}[lsort [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
set flop_lib [glob $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_libs [list $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib $libs/fakeregfile_32x46.lib]
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*} {
  lappend dont_use_args -dont_use $pattern
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --keep-hierarchy -D SYNTHESIS --top mtt --ignore-assertions {*}$::env(MTT_RTL)
hierarchy -check -top mtt
synth -top mtt -run :fine -noabc
synth -top mtt -run fine:check -noabc
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -min_net_size 8
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
setundef -zero
abc -D 1000 {*}$abc_libs {*}$dont_use_args
opt_clean -purge
tee -o $::env(MTT_REPORTS)/unit_count.txt stat
