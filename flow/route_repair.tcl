# Illkirch-MTT route repair on the ECO's database: the router's last markers routed again, with
# the clock nets' wide wires seen at their drawn widths

source flow/setup.tcl
source flow/route_procs.tcl
set ::clock_tree_built 1
load_stage $build/5_2_eco.odb
set block [ord::get_db_block]

# the tree builder's rules, with the layer's own spacing on M1 to M4 (see clock_rules_low_spacing)
clock_rules_low_spacing

# nets to route again
# Signal nets that a marker of the ECO's route names lose their wires and are routed afresh, as
# are signal nets left without wires. Clock and supply nets keep theirs, so that the tree's
# delays stay as extracted.
# Without the ECO's marker report (its route ran only if it touched a cell), the markers are
# not known and the router runs to find them.
set eco_report $reports/5_2_eco.drc.rpt
if {[file exists $eco_report]} {
  lassign [marker_nets $eco_report] markers names
} else {
  puts "route: no marker report from the ECO's route"
  lassign {unknown {}} markers names
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set nets $net 1
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  # A clock net under a rule has wires from the routes before; the routes after the detailed
  # route stage hold them (see hold_clock_wires).
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "route: clock net [$net getName] has no wires"
  }
  dict set nets $net 1
  incr unwired
}
set nets [dict keys $nets]
puts "route: $markers markers in the ECO's route, [llength $nets] nets to route again ($unwired without wires)"

# routing, a round for each stop on a pin without access point
# Only the nets to route have guides. The router runs even with none, since its first pass
# checks the whole die by the LEF's rules (see below).
set report $reports/5_3_repair.drc.rpt
file delete $report
foreach net [$block getNets] {
  $net clearGuides
}
reroute_nets $nets M7
# The clock nets under rules keep them: route_rounds holds their wires as special shapes at
# their drawn widths for the route (see hold_clock_wires), so that the router judges the spacing
# of signal wires beside them as the sign-off run does.
step "detailed route"
set iterations 20
if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(MTT_ROUTE_ITERATIONS)
}
set left [route_rounds $iterations $report M7]
puts "route: $left router markers left"

global_connect
check_placement -verbose
save_db $build/5_3_repair.odb
