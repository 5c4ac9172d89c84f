# Illkirch-MTT route repair on the ECO's database: the router's last markers routed again, with
# every net held to the LEF's rules

source flow/setup.tcl
source flow/route_procs.tcl
set ::clock_tree_built 1
load_stage $build/5_2_eco.odb
set block [ord::get_db_block]

# the tree builder's rules
# Databases built before the tree stage gave the tree builder's rules the layer's own spacing
# on M2 to M4 are mended here (see clock_rules_low_spacing).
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
# The router's own check holds a net under a rule to that rule's spacing. In run 12 the
# sign-off run's check, which holds every net to the LEF's spacing tables, failed 13 M5 and
# M6 spacings between signal wires and the trunk rule's wide clock wires that the router had
# passed. The rules come off every net for the route, so that the router judges as the
# sign-off does, and go back on after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }
}
step "detailed route"
set iterations 20
if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(MTT_ROUTE_ITERATIONS)
}
set left [route_rounds $iterations $report M7]
puts "route: $left router markers left"
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}

global_connect
check_placement -verbose
save_db $build/5_3_repair.odb
