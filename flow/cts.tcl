# Illkirch-MTT clock trees: register trees, SRAM clocks on them, then repair

source flow/setup.tcl
source flow/scan.tcl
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

# clock gates as leaves
# Each gate copy drives its registers directly, so the tree builder must leave the gated nets
# unbuffered. set_cts_config -skip_nets fails in this OpenROAD build (a typo in its Tcl), so
# the nets are handed over one by one. An enable now reaches up to a few dozen gate copies
# across the die, so repair_design buffers the enables before the tree is built.
source flow/clock_gates.tcl
set gated_nets [split_clock_gates 16 20]
estimate_parasitics -placement
repair_design
detailed_placement
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}

# register trees
# One tree from each clock pin, in SLVT buffers. The tool gives the gates a tree of their own
# beside that of the free registers, from the same root. Clusters of eight gates within 40 um
# keep the gate tree one level shorter than the register tree, so that a gated register, one
# gate further down, is clocked with the free ones. A trunk of our own, built first, left each
# gate's branch to a tree of its own that nothing balanced, and skew came out at 288 ps.
step "tree"
set_cts_config -macro_clustering_size 8 -macro_clustering_max_diameter 40
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load
repair_clock_nets

# core_clk trunk
# The tree's root stands at the centre of its registers, about 220 um from the pin at the
# southwest corner, and repair_clock_nets puts repeaters on that wire. They are made the
# largest buffer, since they carry the whole tree. More of them, every 60 um, made the tree
# 50 ps slower.
set net [[$block findBTerm core_clk] getNet]
set trunk {}
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match wire* [[$iterm getInst] getName]]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
      lappend trunk [[$iterm getInst] getName]
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
puts "cts: trunk repeaters $trunk"

# SRAM clocks
# Each SRAM gets a branch of its own: a small twin of the buffer above the nearest register
# leaf, beside it and on the same input net, drives the wire to a leaf buffer at the SRAM.
# This clocks the SRAMs with the median register, where a buffer on the leaf's own input net
# clocked them 12 ps late. Only a leaf that drives flops counts, because a leaf of the gate
# tree is clocked a gate ahead of its registers.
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
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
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
    set branch ""
    foreach other [[[$best findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
        set branch [$other getInst]
      }
    }
    if {$branch eq ""} {
      error "cts: leaf [$best getName] has no branch buffer above it"
    }
    set index [dict size $sram_leaves]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] sram_clock_branch_$index]
    [$twin findITerm A] connect [[$branch findITerm A] getNet]
    set wire [odb::dbNet_create $block sram_clock_wire_$index]
    $wire setSigType CLOCK
    [$twin findITerm Y] connect $wire
    $twin setLocation {*}[$branch getLocation]
    $twin setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    [$buffer findITerm A] connect $wire
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_leaves $inst $net
    puts "cts: [$inst getName] on a twin of [$branch getName] above [$best getName]"
  }
  $iterm connect [dict get $sram_leaves $inst]
}

# scan chains ordered by clock leaf, so that few scan hops cross from leaf to leaf
restitch_scan_by_leaf
detailed_placement
write_db $build/4_1_tree.odb

# timing from here on counts from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# hold at both corners with the flow's margin
# Setup waits for global routing: on the tree's estimates its first pass had not ended after
# 16 minutes, with the clock-gate enables as the worst endpoints.
step "hold repair"
repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 20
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
