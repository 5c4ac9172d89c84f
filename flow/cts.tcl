# Illkirch-MTT clock trees: core_clk trunk, register trees, SRAM clocks, then repair

source flow/setup.tcl
load_stage $build/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock nets, kept from placement repair, are free again
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the flops. The SRAM
# clock pins are taken off for the build and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# core_clk trunk
# Large buffers carry the clock from its pin at the southwest corner north through the west
# column, east through the middle band above the key table, and down to the centre of the
# core, where the tree starts.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set south_top 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set path [list \
  [expr {double([$pin_box xCenter]) / $dbu + 2.0}] [expr {double([$core yMin]) / $dbu + 2.0}] \
  [expr {double([$pin_box xCenter]) / $dbu + 2.0}] [expr {($south_top + $north_bottom) / 2.0 / $dbu}] \
  [expr {double([$core xCenter]) / $dbu}] [expr {($south_top + $north_bottom) / 2.0 / $dbu}] \
  [expr {double([$core xCenter]) / $dbu}] [expr {double([$core yCenter]) / $dbu}]]
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
proc along {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $step == 0} {
      set fraction [expr {$step == 0 ? 0 : $distance / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $path end-1 end]
}
set trunk_buffers 3
set net [get_nets [[[$block findBTerm core_clk] getNet] getName]]
for {set index 0} {$index < $trunk_buffers} {incr index} {
  set point [along $path [expr {$length * $index / ($trunk_buffers - 1)}]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location $point \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index
  set net [get_nets -of_objects [lindex $loads 0]]
}
set trunk_end [sta::sta_to_db_net $net]

# clock gates
# Each gate's branch is built as a tree of its own, so the trunk end, every gate output and
# ring_clk are named. The tree builder loses escaped names, so gated nets are renamed.
set tree_nets [list [$trunk_end getName] [[[$block findBTerm ring_clk] getNet] getName]]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename gated_clock_[incr gate_count]
    lappend tree_nets [$gated getName]
  }
}

# register trees
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAM clocks
# Each SRAM gets a leaf buffer of its own, a twin of the nearest register leaf and fed from the
# same net, so that it is clocked with the flops around it without loading their leaf.
proc leaf_drivers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set feeds_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          set feeds_register 1
        }
      }
      if {$feeds_register} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}
set sram_leaves {}
foreach {iterm root} $sram_clocks {
  if {$root eq "NULL"} continue
  set inst [$iterm getInst]
  if {![dict exists $sram_leaves $inst]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [leaf_drivers $root] {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || [$best findITerm A] eq "NULL"} {
      error "cts: no register leaf found for [$inst getName]"
    }
    set index [dict size $sram_leaves]
    set twin [odb::dbInst_create $block [$best getMaster] sram_clock_$index]
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    $twin setLocation [expr {int($x)}] [expr {int($y)}]
    $twin setPlacementStatus PLACED
    dict set sram_leaves $inst $net
    puts "cts: [$inst getName] on a twin of [$best getName]"
  }
  $iterm connect [dict get $sram_leaves $inst]
}
# clock gates up their branch
# The tree builder treats each gate as a leaf of the trunk's tree, so its registers arrive a
# gate and a subtree later than the ungated ones. Each gate moves up its branch to the buffer
# whose arrival, plus the gate's own insertion, comes nearest the ungated registers' median.
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}
proc clock_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set ungated {}
set gates {}
foreach sink [clock_sinks $trunk_end] {
  set master [[[$sink getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $sink
  } elseif {[string match SDFH* $master] && [clock_arrival $sink] ne ""} {
    lappend ungated [clock_arrival $sink]
  }
}
set target [lindex [lsort -real $ungated] [expr {[llength $ungated] / 2}]]
set moves {}
foreach gate $gates {
  set gated {}
  foreach sink [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]] {
    if {[clock_arrival $sink] ne ""} {
      lappend gated [clock_arrival $sink]
    }
  }
  if {![llength $gated] || [clock_arrival $gate] eq ""} continue
  set insertion [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [clock_arrival $gate]}]
  set wanted [expr {$target - $insertion}]
  set best [$gate getNet]
  set best_error [expr {abs([clock_arrival $gate] - $wanted)}]
  set net $best
  for {set level 0} {$level < 8} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    set error [expr {abs([clock_arrival [[$driver getInst] findITerm A]] - $wanted)}]
    if {$error < $best_error} {
      set best $input
      set best_error $error
    }
    set net $input
  }
  if {$best ne [$gate getNet]} {
    lappend moves $gate $best
  }
}
foreach {gate net} $moves {
  $gate disconnect
  $gate connect $net
}
puts "cts: [expr {[llength $moves] / 2}] of [llength $gates] clock gates moved up, target [format %.0f [expr {1e12 * $target}]] ps"
estimate_parasitics -placement

repair_clock_nets
detailed_placement

# timing from here on counts from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup at SS, then hold at both corners with margin
# The SRAM views are typical only and their pins need about 50 ps of hold, hence the margin.
repair_timing -setup -repair_tns 20 -max_passes 5
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
detailed_placement
optimize_mirroring
global_connect

# checks, reports and database
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_latency -scenes ss > $reports/4_cts.latency.rpt
report_clock_skew -setup -scenes ss > $reports/4_cts.skew.rpt
report_clock_skew -hold -scenes ff >> $reports/4_cts.skew.rpt
report_cts -out_file $reports/4_cts.tree.rpt
puts [exec cat $reports/4_cts.skew.rpt]
set failed [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$failed} {
  write_db $build/4_cts.failed.odb
  error "cts: $failed failures"
}
write_db $build/4_cts.odb
