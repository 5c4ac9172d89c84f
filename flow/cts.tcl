# Illkirch-MTT clock trees: enable trees, register trees on a trunk, SRAM clocks, then repair

source flow/setup.tcl
source flow/scan.tcl
load_stage $build/3_place.odb
set_cell_padding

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
# the nets are handed over one by one.
source flow/clock_gates.tcl
set gated_nets [split_clock_gates 16 20]
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}

# enable trees
# Gate enables are timed against the clock, so their trees are SLVT with small groups. The
# scan enable and test_mode change only between shift cycles and take larger LVT groups.
set enable_levels {{12 30 BUFx4f_ASAP7_75t_SL} {8 80 BUFx8_ASAP7_75t_SL}}
set test_levels {{24 30 BUFx6f_ASAP7_75t_L} {8 80 BUFx8_ASAP7_75t_L}}
set enable_sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set enable_sources [[$inst findITerm ENA] getNet] $enable_levels
    dict set enable_sources [[$inst findITerm SE] getNet] $test_levels
  } elseif {[string match SDFH* $master]} {
    dict set enable_sources [[$inst findITerm SE] getNet] $test_levels
  }
}
set trees {}
dict for {net levels} $enable_sources {
  dict set trees [enable_source $net] $levels
}
set buffers 0
dict for {net levels} $trees {
  incr buffers [build_enable_tree $net $levels]
}
puts "cts: [dict size $trees] enable trees, $buffers buffers added"
estimate_parasitics -placement
repair_design
detailed_placement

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
clock_rules_m1_spacing

# core_clk trunk
# The tree's root stands at the centre of its registers, about 220 um from the pin at the
# southwest corner. The repeaters that repair_clock_nets put on that wire are replaced by a
# trunk of our own: a buffer at the pin, which takes the load off the port's driver, and
# evenly spaced repeaters on the straight line to the root. Every trunk net and every net
# of the tree that drives only buffers gets a wide-wire rule, which the placement estimate
# counts as a third of the resistance. On the wide wire one repeater is best: a second
# one added 10 ps at SS, and BUFx24, with its larger input, 7 ps over BUFx16f.
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_repeaters 1
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set net $port_net
set roots {}
set chain {}
while {$net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match wire* [[$iterm getInst] getName]]} {
      lappend chain [$iterm getInst]
      set next [[[$iterm getInst] findITerm Y] getNet]
    } else {
      lappend roots $iterm
    }
  }
  set net $next
}
if {![llength $roots]} {
  error "cts: core_clk reaches no root buffer"
}
foreach iterm $roots {
  $iterm disconnect
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set pin [$port getBBox]
set from_x [expr {max([$pin xCenter], [$core xMin])}]
set from_y [expr {max([$pin yCenter], [$core yMin])}]
set to_x 0
set to_y 0
foreach iterm $roots {
  lassign [$iterm getAvgXY] found x y
  set to_x [expr {$to_x + $x / [llength $roots]}]
  set to_y [expr {$to_y + $y / [llength $roots]}]
}
# The kit allows only some widths (5 and 9 times the minimum on M4 to M7, never an even
# multiple), so the rule takes five times the width and the wide-metal spacing of 72 nm on M5
# to M7. M2 to M4 keep the default width and spacing. In run 09, nets under a rule that was
# wide on every layer took part in 164 of the router's 168 last violations, 156 of them on M2
# and M4: M2 stubs at the buffer pins in a width that the kit's table lacks, and M4 wires
# beside the grid's via stacks, which stand at every rail under each M5 strap and leave no
# room for a wide wire's spacing. No clock wire runs on M1, but the estimate takes its width
# ratio from the rule's first layer: three times there, because the estimate leaves out the
# wide wire's added capacitance. M1 keeps the layer's own spacing (clock_rules_m1_spacing).
set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
  set widths {M1 0.054 M2 0.018 M3 0.018 M4 0.024 M5 0.12 M6 0.16 M7 0.16}
  set spacings {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.072 M6 0.072 M7 0.072}
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set ndr [$block findNonDefaultRule clock_trunk]
}
set net $port_net
set trunk {}
for {set index 0} {$index <= $trunk_repeaters} {incr index} {
  set fraction [expr {double($index) / ($trunk_repeaters + 1)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] core_clk_trunk_buffer_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block core_clk_trunk_$index]
  $net setSigType CLOCK
  $net setNonDefaultRule $ndr
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
    [expr {int($from_y + $fraction * ($to_y - $from_y))}]
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
}
foreach iterm $roots {
  $iterm connect $net
}
set wide 0
set frontier [list $net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others || ![llength $buffers]} continue
    $net setNonDefaultRule $ndr
    incr wide
    foreach inst $buffers {
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set frontier $next
}
puts "cts: core_clk trunk of [llength $trunk] $trunk_master, [llength $chain] repeaters replaced, $wide tree nets widened"

# ring_clk leaves
# The ring clock has 83 registers on its tree's leaves, along the ring's ports, and the tree
# builder gave them eight leaves of 6 to 18 registers spread over up to 90 um, wired mostly on M3 (one of 54 um
# had 37 um on M3). On run 11's routed database their worst clock pins had 22 to 44 ps of slew
# at SS on the flow's extraction, and in run 10 eight ring clock pins missed the
# specification's 60 ps at TT in sign-off (62.9 ps at ring.ring_out_data[30], whose leaf read
# 41.9 ps in run 11). Ring leaves are split to at most 8 registers within 20 um, each group
# under a copy of its leaf buffer on the same input net (on run 11's tree database: 8 leaves,
# 20 copies). A copy with fewer loads is clocked a few ps early, which the ring clock's own
# paths, at 5 ns, and hold repair absorb; the core clock's leaves stay as built and balanced.
split_register_leaves ring_clk 8 20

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

# early leaves
# Gate copies with a few registers and short leaves clock their registers up to 45 ps ahead
# of the median. With the 5% derates that spread costs most of the 80 ps skew target, so a
# leaf whose registers are on average more than 10 ps early gets a buffer in front of them,
# in two rounds. In a trial on the placed design of commit 0c182f1 this took the SS skew with
# derates from 81 to 67 ps on core_clk and from 80 to 57 ps on ring_clk, for 219 buffers.
step "clock balance"
set ::clock_delays 0
foreach round {1 2} {
  foreach clock {core_clk ring_clk} {
    delay_early_leaves $clock 10
  }
  detailed_placement
  estimate_parasitics -placement
}

# setup at SS, then hold at both corners with the flow's margin
# The tree costs setup about 190 ps, and repair at global routing then had 2,236 endpoints to
# work on. Repaired here on the built tree, with a fifth of the endpoints and three passes, it
# took five minutes at four threads and left -27 ps, and the first round at global routing had
# 611 endpoints to repair instead of 2,236. Hold comes second, so that its buffers are judged
# on repaired paths.
step "setup repair"
repair_timing -setup -repair_tns 20 -max_passes 3 -skip_last_gasp
step "hold repair"
repair_hold -hold_margin $::hold_margin -max_buffer_percent 20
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
save_db $build/4_cts.odb
