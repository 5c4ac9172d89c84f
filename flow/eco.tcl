# Illkirch-MTT ECO round on the final database
# MTT_ECO names the edit script (cell swaps, buffers, reconnections) and MTT_ECO_OUT the new
# database. Cells that were there before stay where they are; only new and resized ones move.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
foreach scene {ss ff} {
  read_spef -corner $scene $build/6_final.spef
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# edits inside an incremental global route
remove_fillers
global_route -start_incremental
source $::env(MTT_ECO)
repair_timing -hold -hold_margin $::hold_margin

# legalize new and resized cells only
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect

write_db $::env(MTT_ECO_OUT)
