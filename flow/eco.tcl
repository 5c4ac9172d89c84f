# Illkirch-MTT ECO on the routed database: repair on extracted parasitics, up to the route

source flow/setup.tcl
source flow/route_procs.tcl
set ::clock_tree_built 1
read_db $build/5_route.odb
read_libraries
set_dont_use_cells
set_wire_parasitics

# extracted parasitics at both corners, from the extraction stage, then the constraints
# The port budgets take the register of mean clock arrival as their reference when the
# constraints are read (at_mean_arrival), so they are read after the parasitics, as in the
# touch-up stage and the sign-off run.
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_route.spef
}
read_constraints
report_stage 5_2_eco.in

# A cell's threshold-voltage twins share one layout, so a cell keeps its wires as long as its
# master stays a twin of the one it had (vt_base), its width and its place.
proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getWidth] [$inst getLocation] [vt_base [$master getName]]]
}
proc layout_of {inst} {
  set master [$inst getMaster]
  return [list [$master getWidth] [$inst getLocation] [vt_base [$master getName]]]
}

# setup by threshold voltage
# The SLVT, LVT and RVT twins of a cell differ only in their implant layers, so a swap keeps
# every wire and its extracted parasitics. The resizer's own swap hands the nets of a swapped
# cell to global-route estimates, which could not be built on the routed database (RSZ-0074 in
# run 09's trial), so the swap is done here: the cells on the worst path of each failing
# endpoint take their SLVT twins, until setup passes or no failing path has a cell left to swap.
# Cells that drive a clock stay as they are, so that the tree keeps its delays.
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

# The cells on the worst path of each failing endpoint, read out before any cell changes,
# because a swap rebuilds timing edges and leaves the paths found before it unusable. Each cell
# comes with its master and the worst setup slack at its output, which is read only once all
# paths are out, since that query also drops them.
proc failing_paths {corner side count} {
  set clock_cells [clock_cells]
  set found {}
  foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach pin [[$end path] pins] {
      # Block ports carry no slash in their names.
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![dict exists $clock_cells [$inst getName]]} {
        lappend pins $pin
      }
    }
    lappend found $pins
  }
  set paths {}
  foreach pins $found {
    set cells {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      lappend cells [list $cell [get_property $cell ref_name] [get_property $pin slack_max]]
    }
    lappend paths $cells
  }
  return $paths
}

proc swap_masters {swaps} {
  dict for {cell master} $swaps {
    replace_cell $cell $master
  }
}

proc swap_to_slvt {limit} {
  set swapped 0
  while {1} {
    set swaps {}
    foreach cells [failing_paths ss max 100] {
      foreach cell $cells {
        lassign $cell instance master
        if {[regexp {^(.*_ASAP7_75t)_[RL]$} $master -> base]} {
          dict set swaps $instance ${base}_SL
        }
      }
    }
    swap_masters $swaps
    incr swapped [dict size $swaps]
    if {![dict size $swaps] || $swapped >= $limit} break
  }
  return $swapped
}

# The timer's cached worst slack is not brought up to date by a swap, so the worst path is found.
proc report_worst {when} {
  foreach {corner side} {ss max ff min} {
    set worst [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
    puts [format "eco: %s %s wns %.1f ps %s" $corner $side [expr {1e12 * [$worst slack]}] $when]
  }
}

step "setup"
set slvt_room [expr {int(0.30 * [llength [get_cells -hierarchical *]]) - [llength [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]}]
puts "eco: [swap_to_slvt $slvt_room] cells swapped to SLVT"
report_worst "after the swap"

# hold by threshold voltage
# Each failing hold path gives one cell a slower twin (SLVT to LVT, LVT to RVT) per round, the
# one with the most setup slack at SS, and only where that slack is at least setup_room.
proc swap_for_hold {setup_room} {
  set swapped 0
  while {1} {
    set swaps {}
    foreach cells [failing_paths ff min 200] {
      set best ""
      set best_slack $setup_room
      foreach cell $cells {
        lassign $cell instance master slack
        if {[regexp {^(.*_ASAP7_75t)_(SL|L)$} $master -> base vt] && $slack >= $best_slack} {
          set best $instance
          set best_slack $slack
          set slower [expr {$vt eq "SL" ? "${base}_L" : "${base}_R"}]
        }
      }
      if {$best ne ""} {
        dict set swaps $best $slower
      }
    }
    swap_masters $swaps
    incr swapped [dict size $swaps]
    if {![dict size $swaps]} break
  }
  return $swapped
}
step "hold"
puts "eco: [swap_for_hold 25] cells swapped to a slower threshold for hold"
report_worst "after the hold swap"

# slew and hold by buffers, setup by sizing, which need routing
# Only what the swaps left gets a buffer or a new size. The parasitics here are extracted, but
# the new and resized cells' nets are estimated from global routes until the router has drawn
# them. Hold read +0.1 ps here in run 10 and -0.07 ps at sign-off; with 2 ps of margin it read
# +2.0 ps here in run 12 and -0.78 ps at sign-off, 2.8 ps lost to the route. Hold now keeps
# 5 ps, 2 of them for the route repair stage; setup keeps 2 ps.
# MTT_ECO may name a script of further edits.
set eco_hold_margin 5
set eco_setup_margin 2
step "slew, setup and hold"
# The buffers and resized cells need an incremental global route. It starts only after the
# swaps, because it takes the wires off the nets of every cell whose master changes inside it
# (in a trial on a small routed block, the nets of 20 swapped cells lost their wires).
remove_fillers
global_route -start_incremental
# Slew is repaired before the sizing, with 10% of margin: in run 12, with no margin, the sign-off
# run read up to 0.342 ns at SS against 0.32 at four of the 10 loads of _022585_, whose driver
# _068905_ the setup repair had resized (BUFx2 to BUFx3) and moved after repair_design ran. Run
# after the sizing, repair_design stopped on RSZ-0074 (a net whose global route reached 2 of
# its 6 pins, on run 12's extracted database at commit b74e1af).
repair_design -slew_margin 10
# What the swaps left of setup is repaired by sizing alone: no new buffers, no pin swaps (whose
# new connections the wire test below would not see) and no clones. In run 12 the swaps stopped
# at -0.8 ps with every cell on the failing paths already SLVT.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
report_worst "after the setup repair"
repair_hold -hold_margin $eco_hold_margin
if {[info exists ::env(MTT_ECO)] && $::env(MTT_ECO) ne ""} {
  source $::env(MTT_ECO)
}
report_worst "after repair"

# Cells of the same width as before stay where they are; only new and wider or narrower ones
# move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires, so that the router connects them anew: the
# pins of a new cell, a moved one, or one whose master is no longer a twin of its old one.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [layout_of $inst]} continue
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

# The router routes again every net that has guides, and the global router leaves guides on
# every net. Nets that kept their wires lose their guides, so that the router leaves them as
# they are.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]]} {
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"

# spacing of the clock rules on the lower layers, for the route (see clock_rules_low_spacing)
clock_rules_low_spacing

# The route and the fill run in sessions of their own (flow/eco_route.tcl), from this database.
save_db $build/5_2_eco.preroute.odb
