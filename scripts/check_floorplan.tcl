# Floorplan and scan targets of the placed design; run with openroad -exit -no_init

set database build/mtt/3_place.odb
if {[info exists ::env(MTT_CHECK_ODB)]} {
  set database $::env(MTT_CHECK_ODB)
}
set route_scripts {flow/global_route.tcl flow/detail_route.tcl}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "PASS $message"
}
if {![file exists $database]} {
  fail "no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
puts "CHECK $database"

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) > 0.01} {
  fail [format "core %.2f x %.2f um is not twice as wide as tall (%.3f)" $core_width $core_height $ratio]
} else {
  pass [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]
}
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  fail "the floorplan recorded no synthesized area"
} else {
  set utilization [expr {100.0 * [$synthesized getValue] / ($core_width * $core_height)}]
  if {abs($utilization - 54.0) > 1.0} {
    fail [format "floorplan utilization %.1f%%, target 54%%" $utilization]
  } else {
    pass [format "floorplan utilization %.1f%% of synthesized cells and macros" $utilization]
  }
}

# macros: count, orientation, rows, neighbours
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 18} {
  fail "[llength $macros] macros, 18 expected"
}
proc edges {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
set core_edges [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_edges core_x0 core_y0 core_x1 core_y1
set north {}
set south {}
foreach inst $macros {
  set name [$inst getName]
  lassign [edges $inst] x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is oriented [$inst getOrient], only R0 and MY are allowed"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {abs($y1 - $core_y1) < 0.05} {
    lappend north $inst
  } elseif {abs($y0 - $core_y0) < 0.05} {
    lappend south $inst
  } else {
    fail "macro $name is flush with neither the north nor the south core edge"
  }
  if {$x0 < $core_x0 || $x1 > $core_x1} {
    fail "macro $name lies outside the core"
  }
}
pass "[llength $north] macros on the north edge, [llength $south] on the south edge"

# Every SRAM's pin edge faces another SRAM's pin edge across a channel of 5 to 20 um, except
# the register files, whose pins face the east strip.
set channels {}
foreach inst $macros {
  set name [$inst getName]
  lassign [edges $inst] x0 y0 x1 y1
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    if {[pin_side $inst] ne "east"} {
      fail "register file $name does not face the east strip"
    }
    continue
  }
  set partner ""
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [edges $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {[pin_side $inst] eq "west" && [pin_side $other] eq "east" && $x0 - $ox1 >= 5 && $x0 - $ox1 <= 20} {
      set partner $other
      lappend channels [list $ox1 [expr {max($y0, $oy0)}] $x0 [expr {min($y1, $oy1)}]]
    }
    if {[pin_side $inst] eq "east" && [pin_side $other] eq "west" && $ox0 - $x1 >= 5 && $ox0 - $x1 <= 20} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    fail "macro $name has no mirrored partner facing its pins across a channel"
  }
}
pass "[llength $channels] pin channels between mirrored pairs"

# units in their places: translation banks east, key table at the west end of the south row with
# no macro over it, leaf table in the north row
proc unit_of {inst} {
  set name [$inst getName]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "fakeram_256x128 *" { return key }
    "fakeregfile_32x46 *" { return rob }
    "* *leaf*" { return leaf }
    "* *slot*" { return slot }
    default { return translation }
  }
}
foreach row [list $north $south] {
  set translation_west 1e9
  set other_east 0
  foreach inst $row {
    lassign [edges $inst] x0 y0 x1 y1
    switch [unit_of $inst] {
      translation { set translation_west [expr {min($translation_west, $x0)}] }
      rob {}
      default { set other_east [expr {max($other_east, $x1)}] }
    }
  }
  if {$other_east > $translation_west} {
    fail "translation banks are not the east end of their row"
  }
}
foreach inst $macros {
  lassign [edges $inst] x0 y0 x1 y1
  switch [unit_of $inst] {
    key {
      if {$inst ni $south} {
        fail "key table [$inst getName] is not in the south row"
      }
      foreach other $south {
        if {[unit_of $other] ne "key" && [lindex [edges $other] 0] < $x1} {
          fail "[$other getName] stands west of the key table"
        }
      }
      foreach other $north {
        lassign [edges $other] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0} {
          fail "[$other getName] stands over the key table [$inst getName]"
        }
      }
    }
    leaf {
      if {$inst ni $north} {
        fail "leaf table [$inst getName] is not in the north row"
      }
      foreach other $north {
        if {[unit_of $other] ne "leaf" && [lindex [edges $other] 0] < $x1} {
          fail "[$other getName] stands west of the leaf table"
        }
      }
    }
  }
}

# keep-outs: rows and cells 2 um off every macro, soft blockages in the pin channels
set halo 2.0
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] rx0 ry0 rx1 ry1
  foreach inst $macros {
    lassign [edges $inst] x0 y0 x1 y1
    if {$rx0 < $x1 + $halo - 0.01 && $rx1 > $x0 - $halo + 0.01 && $ry0 < $y1 + $halo - 0.01 && $ry1 > $y0 - $halo + 0.01} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded rows reach into a macro's 2 um keep-out"
} else {
  pass "no row within 2 um of a macro"
}
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] <= $cx0 + 0.5 && [um [$box xMax]] >= $cx1 - 0.5 &&
        [um [$box yMin]] <= $cy0 + 0.5 && [um [$box yMax]] >= $cy1 - 0.5} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "pin channel at x %.1f to %.1f um has no soft blockage" $cx0 $cx1]
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
if {!$taps} {
  fail "no tap cells"
} else {
  pass "$taps tap cells"
}

# pins on their edges
proc expected_edge {name} {
  switch -glob -- $name {
    axi_* { return north }
    rx_* - tx_* { return east }
    cmd_* { return west }
    ring_* - core_rst_n - scan_* - test_mode - core_clk { return south }
    VDD - VSS { return "" }
  }
  return unknown
}
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set misplaced 0
set axi_x0 1e9
set axi_x1 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set expected [expected_edge $name]
  if {$expected eq ""} continue
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] px0 py0 px1 py1
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    fail "pin $name is on [$layer getName], above M7"
  }
  set edge [expr {abs($py1 - $die_y1) < 0.01 ? "north" : abs($py0 - $die_y0) < 0.01 ? "south" :
                  abs($px1 - $die_x1) < 0.01 ? "east" : abs($px0 - $die_x0) < 0.01 ? "west" : "inside"}]
  if {$edge ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the $edge edge, not the $expected edge"
    }
  }
  if {[string match rx_* $name] && $py0 < ($die_y0 + $die_y1) / 2} {
    fail "receive pin $name is south of the middle of the east edge"
  }
  if {[string match tx_* $name] && $py1 > ($die_y0 + $die_y1) / 2} {
    fail "transmit pin $name is north of the middle of the east edge"
  }
  if {$name eq "core_clk" && $px0 - $die_x0 > 5.0} {
    fail [format "core_clk is %.1f um from the southwest corner" [expr {$px0 - $die_x0}]]
  }
  if {[string match axi_* $name]} {
    set axi_x0 [expr {min($axi_x0, $px0)}]
    set axi_x1 [expr {max($axi_x1, $px1)}]
  }
}
if {$misplaced} {
  fail "$misplaced pins off their edges"
} else {
  pass "every pin on its edge, core_clk at the southwest corner"
}
set gap_x0 0
set gap_x1 1e9
foreach inst $north {
  lassign [edges $inst] x0 y0 x1 y1
  if {[unit_of $inst] eq "leaf"} {
    set gap_x0 [expr {max($gap_x0, $x1)}]
  }
}
foreach inst $north {
  lassign [edges $inst] x0 y0 x1 y1
  if {$x0 >= $gap_x0} {
    set gap_x1 [expr {min($gap_x1, $x0)}]
  }
}
if {$axi_x1 < $gap_x0 || $axi_x0 > $gap_x1} {
  fail "the AXI pins do not reach over the gap between the leaf table and the slot cache"
}

# layers: signals on M1 to M7, supplies with an M8 and M9 mesh and their pins on M9
foreach net {VDD VSS} {
  set found {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set found [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $found $layer]} {
      fail "supply $net has no wires on $layer"
    }
  }
  set pin_layers {}
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $pin_layers] || [lsort -unique $pin_layers] ne "M9"} {
    fail "supply $net has block pins on [lsort -unique $pin_layers], not M9 alone"
  } else {
    pass "supply $net on [lsort [dict keys $found]], block pins on M9"
  }
}
foreach route_script $route_scripts {
  if {[catch {open $route_script} script]} {
    fail "no route script $route_script"
    continue
  }
  set text [read $script]
  close $script
  set settings [regexp -all -inline {set_routing_layers\s+-signal\s+M(\d)-M(\d)\s+-clock\s+M(\d)-M(\d)} $text]
  if {![llength $settings]} {
    fail "$route_script sets no signal and clock routing layers"
  }
  foreach {all signal_low signal_high clock_low clock_high} $settings {
    if {$signal_high > 7 || $clock_high > 7 || $signal_low < 1} {
      fail "$route_script routes signals on M$signal_low-M$signal_high and clocks on M$clock_low-M$clock_high"
    } else {
      pass "$route_script: routing on M$signal_low-M$signal_high for signals and M$clock_low-M$clock_high for clocks"
    }
  }
}

# scan: every flop a scan flop on one of nine chains
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return none
}
proc first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]] || [regexp {reset_sync\.stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set driver [through_buffers [[$inst findITerm D] getNet]]
  if {[string match *dbBTerm* $driver]} {
    return [expr {[$driver getName] in {core_rst_n ring_rst_n}}]
  }
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return [expr {[clock_domain [$driver getInst]] ne $domain}]
  }
  return 0
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDFL* $master]} {
    fail "flop [$inst getName] ($master) is no scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set flops $inst 0
  }
}
set lengths {}
for {set index 0} {$index < 9} {incr index} {
  set domain [expr {$index < 8 ? "core_clk" : "ring_clk"}]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    fail "no port scan_out\[$index\]"
    continue
  }
  set driver [through_buffers [$port getNet]]
  set length 0
  set last ""
  while {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    if {![dict exists $flops $inst]} {
      fail "chain $index passes through [$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {[dict get $flops $inst]} {
      fail "chain $index meets [$inst getName] a second time"
      break
    }
    dict set flops $inst 1
    if {$last eq ""} {
      set last $inst
    }
    if {[clock_domain $inst] ne $domain} {
      fail "chain $index on $domain holds [$inst getName] of [clock_domain $inst]"
    }
    incr length
    set driver [through_buffers [[$inst findITerm SI] getNet]]
  }
  if {$driver eq "NULL" || ![string match *dbBTerm* $driver] || [$driver getName] ne "scan_in\[$index\]"} {
    fail "chain $index does not start at scan_in\[$index\]"
  }
  if {$last ne "" && [first_stage $last $domain]} {
    fail "chain $index ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
}
set unchained 0
dict for {inst chained} $flops {
  if {!$chained} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops on no chain"
}
set core_lengths [lrange $lengths 0 7]
if {[llength $core_lengths] == 8 && [tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths] + 2} {
  fail "core_clk chains are unbalanced: $core_lengths"
}
pass "[dict size $flops] scan flops, chain lengths $lengths"

if {$failures} {
  puts "FAIL $failures floorplan and scan checks failed"
  exit 1
}
puts "PASS floorplan and scan checks"
