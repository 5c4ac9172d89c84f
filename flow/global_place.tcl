# Illkirch-MTT global placement, scan chains and legal placement

source flow/setup.tcl
source flow/scan.tcl
load_stage $build/2_floorplan.odb
set_cell_padding

# global placement
# Placement is routability driven only. Timing-driven placement doubled the run time for
# little gain, and setup is repaired after legal placement.
global_placement -density 0.60 -routability_driven

# scan chains
stitch_scan_chains

# tie cells, one beside each load
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$tie] 0]
}
global_connect
detailed_placement

# checks and database
estimate_parasitics -placement
report_stage 3_1_global
set failed [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$failed} {
  write_db $build/3_1_global.failed.odb
  error "global placement: $failed failures"
}
save_db $build/3_1_global.odb
