# Illkirch-MTT global route, then repair on its parasitics

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_cell_padding

# layers
# Signals take M2 to M7 (M1 holds the cell pins) and clocks M4 to M7. M8 and M9 carry only
# the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
# Run 05's detailed routing left most of its violations on M2 (end-of-line keep-out, shorts)
# and M3 (spacing), in the densest logic east of the key table, while global routing had
# used 30% of the capacity at 0.25 on every layer. M2 and M3 now keep more of their tracks
# free for pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# global route, then repair on its parasitics
# Timing-driven global routing took over an hour in its maze passes, so the router works on
# congestion alone and repair follows on its parasitics.
step "global route"
global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion -verbose \
  -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing

# Margins against extraction
# Run 09's extracted parasitics were heavier than these estimates wherever the routing is dense.
# At its 359 failing endpoints setup came out 50 ps worse at the median (108 ps at most), the
# data paths slower and both clock edges earlier on the wide clock wires, and slews rose by up
# to a third. Repair here keeps those margins, so that the routed design starts near closure.
# Hold came out 12 ps worse at the median at 53 endpoints, but a hold margin of 20 ps here
# found 10,322 endpoints short in run 10, nearly every scan hop, so hold keeps the flow's
# margin and the ECO stage repairs those few on extracted parasitics.
set setup_margin 40
set slew_margin 25

# Repair runs twice. Nets that the first round changed are routed only at its end, and in
# run 06 those routes took setup from -29.7 ps at the end of repair to -132.1 ps.
foreach round {1 2} {
  global_route -start_incremental
  step "repair, round $round"
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 3 -skip_last_gasp
  repair_hold -hold_margin $::hold_margin -max_buffer_percent 20
  detailed_placement
  # Run 09's second round left one gcell over capacity by one track, and the incremental
  # router stops on any overflow, so it is allowed here and reported.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route.congestion.round$round.rpt
  set congestion $reports/5_route.congestion.round$round.rpt
  if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "repair, round $round: gcells over capacity\n[exec cat $congestion]"
  }

  # The incremental route can send a net a long way round. In run 10 it gave a net of 37.7 um
  # 413.8 um of guides and 47.5 fF, and setup fell from -7.5 ps to -461.4 ps. A whole route
  # from scratch, as at the start, gave -17.6 ps on the same placement, so each round ends
  # with one.
  global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file $reports/5_route.congestion.round$round.full.rpt
  set congestion $reports/5_route.congestion.round$round.full.rpt
  if {[file exists $congestion] && [file size $congestion] > 0} {
    puts "repair, round $round: gcells over capacity after the whole route\n[exec cat $congestion]"
  }
  estimate_parasitics -global_routing
  puts [format "repair, round %d: setup ss wns %.1f ps" $round [expr {1e12 * [sta::worst_slack_scene ss max]}]]
}
global_connect
report_stage 5_global_route
save_db $build/5_1_global_route.odb
