# Outline, utilization, threshold mix, clock tree and layer targets of the routed design

# keep the command line's thread count, which the flow's settings raise to eight
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads

set database $build/6_final.odb
if {[info exists ::env(MTT_CHECK_ODB)]} {
  set database $::env(MTT_CHECK_ODB)
}
set spef $build/6_final.spef
set limits {
  core_aspect 2:1
  die_aspect 2:1
  utilization_floorplan 54+-1%
  utilization_final -
  slvt_share <=35%
  clock_insertion_core_clk_ss <=350ps
  clock_skew_core_clk_ss <=80ps
  clock_insertion_core_clk_ff <=350ps
  clock_skew_core_clk_ff <=80ps
  clock_insertion_ring_clk_ss <=350ps
  clock_skew_ring_clk_ss <=80ps
  clock_insertion_ring_clk_ff <=350ps
  clock_skew_ring_clk_ff <=80ps
  signal_layers <=M7
  power_layers M8,M9
}
set failures 0
proc result {name measured passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "$verdict $name $measured [dict get $::limits $name]"
  if {!$passed} {
    incr ::failures
  }
}
proc unmeasured {name reason} {
  result $name unmeasured 0
  puts "NOTE $name $reason"
}

if {![file exists $database]} {
  foreach name [dict keys $limits] {
    unmeasured $name "no database $database"
  }
  exit 1
}
set ::clock_tree_built 1
load_stage $database
puts "CHECK $database"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
foreach {name box} [list core_aspect [$block getCoreArea] die_aspect [$block getDieArea]] {
  set measured [format "%.2fx%.2fum" [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  result $name $measured [expr {[$box dx] == 2 * [$box dy]}]
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  unmeasured utilization_floorplan "the block has no synthesized_area property"
} else {
  set utilization [expr {100.0 * [$synthesized getValue] / $core_area}]
  result utilization_floorplan [format %.1f%% $utilization] [expr {abs($utilization - 54.0) <= 1.0}]
}
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
result utilization_final [format %.1f%% [expr {100.0 * $used / $core_area}]] 1

# threshold mix
set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [format %.1f%% $share] [expr {$cells > 0 && $share <= 35.0}]

# clock tree
# The targets hold with OCV, so the constraints' derates stay on: insertion is the late latency
# and skew the spread from the earliest to the latest sink. Both figures are for the rising
# edge, which every flop and SRAM samples on.
if {[file exists $spef]} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
  puts "NOTE clock figures with parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "NOTE clock figures with parasitics estimated from placement, for want of $spef"
}
foreach clock {core_clk ring_clk} {
  foreach scene {ss ff} {
    sta::with_output_to_variable text "report_clock_latency -clock $clock -scenes $scene -digits 1"
    set latency ""
    set skew ""
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} continue
      if {$edge ne "rise"} continue
      regexp {^\s*[-\d.]+\s+([-\d.]+) latency$} $line -> latency
      regexp {^\s*([-\d.]+) skew$} $line -> skew
    }
    if {$latency ne "" && $skew ne ""} {
      result clock_insertion_${clock}_$scene ${latency}ps [expr {$latency <= 350}]
      result clock_skew_${clock}_$scene ${skew}ps [expr {$skew <= 80}]
    } else {
      unmeasured clock_insertion_${clock}_$scene "no latency report for $clock at $scene"
      unmeasured clock_skew_${clock}_$scene "no latency report for $clock at $scene"
    }
  }
}

# layers
# Every routed shape of a signal or clock net is read back, vias included, so that a via up
# to M8 counts as use of M8.
set signal_levels {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set signal_levels [$layer getRoutingLevel] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set signal_levels [[$box getTechLayer] getRoutingLevel] 1
      }
    }
  }
}
if {![dict size $signal_levels]} {
  unmeasured signal_layers "no signal net has routed wires"
} else {
  set top [tcl::mathfunc::max {*}[dict keys $signal_levels]]
  result signal_layers M$top [expr {$top <= 7}]
}
set power_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        dict set power_layers [$layer getName] 1
      }
    }
  }
}
set above [join [lsort [dict keys $power_layers]] ,]
if {$above eq ""} {
  set above none
}
result power_layers $above [expr {$above eq "M8,M9"}]

if {$failures} {
  puts "FAIL $failures targets missed or not measured"
  exit 1
}
puts "PASS every target"
