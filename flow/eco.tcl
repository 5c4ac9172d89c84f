# Illkirch-MTT ECO on the routed database: repair on extracted parasitics, then routing again

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb

# extracted parasitics at both corners, from the extraction stage
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_route.spef
}
report_stage 5_2_eco.in

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# repair inside an incremental global route
# Global routing's estimates missed long detours between the tracker and the ports by up to
# 100 ps, so setup is repaired again here. MTT_ECO may name a script of further edits.
step "repair"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_last_gasp
repair_timing -hold -hold_margin $::hold_margin
if {[info exists ::env(MTT_ECO)] && $::env(MTT_ECO) ne ""} {
  source $::env(MTT_ECO)
}
foreach {scene side} {ss max ff min} {
  puts [format "eco: %s %s wns %.1f ps after repair" $scene $side [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
}

# Cells that were there before stay where they are; only new and resized ones move.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires, so that the router connects them anew.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $touched cells new, resized or moved"
global_route -end_incremental

# routing and fill
step "detailed route"
# MTT_ROUTE_ITERATIONS, when set, bounds these passes as it does the detailed route stage's.
set iterations 16
if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(MTT_ROUTE_ITERATIONS)
}
# The router can stop on a pin without an access point (DRT-1231), on a net that the repair
# did not touch. Those nets lose their wires too, and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $reports/5_2_eco.drc.rpt \
    -droute_end_iter $iterations -verbose 1]} message]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wires of [$net getName] removed after DRT-1231 at $pin"
    }
  }
}
puts "eco: [router_violations $reports/5_2_eco.drc.rpt] router violations"
write_db $build/5_2_eco.unfilled.odb
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_db $build/5_2_eco.odb
