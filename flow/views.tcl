# Illkirch-MTT hand-off views: abstract LEF, and the Liberty timing model of one corner
# Each corner's model is written in a session of its own. With both corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold misses at the top level.

source flow/setup.tcl
set corner $::env(MTT_VIEW_CORNER)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $libs/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $libs/$macro.lib
}
set_wire_parasitics
set ::clock_tree_built 1

# The clock ports get an ideal edge in place of their driving cell, which would otherwise count
# into every arc of the model.
source $func_sdc
set_input_transition 0 [get_ports {core_clk ring_clk}]
read_spef $build/6_final.spef
write_timing_model -library_name mtt_$corner -cell_name mtt $views/mtt_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/mtt.lef
  write_verilog $views/mtt.v
  file copy -force $build/6_final.spef $views/mtt.spef
  file copy -force $build/6_final.gds $views/mtt.gds
  foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $views/[file tail $sdc]
  }
}
