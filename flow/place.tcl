# Illkirch-MTT placement: legal placement, port buffers and timing repair

source flow/setup.tcl
load_stage $build/3_1_global.odb
set_cell_padding

# clock nets stay as they are until the tree is built
set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}

# port buffers and electrical repair
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement

# setup repair at SS
# The tree is not built yet, so hold waits for the clock tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 5
detailed_placement
optimize_mirroring
global_connect

# checks, reports and database
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place
set failed [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$failed} {
  write_db $build/3_place.failed.odb
  error "place: $failed failures"
}
save_db $build/3_place.odb
