# Illkirch-MTT ECO route: the nets that the ECO stage's repair changed, routed on its database,
# then the fill
# The stage runs this script in a new session for each try, up to three. A try whose route
# stops on a pin without an access point (DRT-1231) adds the nets at those pins to the file
# 5_2_eco.stops and ends with exit code 3; the next try routes those nets afresh from the start,
# with guides over their pins. In run 11 such a stop had to be routed again from the first pass,
# and in run 18 the rounds of one session (route_rounds) left 858 markers after one.

source flow/setup.tcl
source flow/route_procs.tcl
read_db $build/5_2_eco.preroute.odb
set block [ord::get_db_block]

set stops $build/5_2_eco.stops
if {[file exists $stops]} {
  set file [open $stops]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name in $stops"
    }
    lappend nets $net
  }
  puts "route: [llength $nets] nets at pins without access point in an earlier try: $names"
  reroute_nets $nets M7
}

# The ECO stage left guides only on the nets to route (flow/eco.tcl).
set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco: $guided nets to route"

# With no net to route, no cell was new or moved, every wire still stands, and the router does
# not run.
if {$guided} {
  step "detailed route"
  # MTT_ROUTE_ITERATIONS, when set, bounds these passes as it does the detailed route stage's.
  set iterations 16
  if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
    set iterations $::env(MTT_ROUTE_ITERATIONS)
  }
  # The route runs pass by pass (route_rounds), and each pass writes its markers
  # (5_2_eco.drc.rpt-N.rpt).
  set violations [route_rounds $iterations $reports/5_2_eco.drc.rpt M7 $stops]
  puts "eco: $violations router violations"
}
write_db $build/5_2_eco.unfilled.odb
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_db $build/5_2_eco.odb
