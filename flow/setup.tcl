# Illkirch-MTT flow settings and the steps that every stage repeats

# The thread count is pinned, so that a run repeats exactly: flow.mk sets it for each stage.
set_thread_count [expr {[info exists ::env(MTT_THREADS)] ? $::env(MTT_THREADS) : 8}]

set platform $::env(MTT_PLATFORM)
set build $::env(MTT_BUILD)
set libs $::env(MTT_LIBS)
set reports $::env(MTT_REPORTS)
file mkdir $reports

set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set func_sdc constraints/mtt_func.sdc

# Hold repair margin, in ps, on top of the constraints' own 10 ps of hold uncertainty and the
# doubled derate of the typical-only SRAM views. At 20 ps, nearly every scan hop took a delay
# cell (12,115 in run 05); at 5 ps and with chains ordered by clock leaf, 406 scan inputs
# were short before repair (run 06 probe on run 05's tree).
set hold_margin 5

# technology, cells and macros
proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty: SS for setup, FF for hold
# Cell libraries come first, so that the constraints are read in ps and fF. The SRAM views
# are typical only, and serve both corners.
proc read_libraries {} {
  global libs macro_masters platform
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1140
  define_corners ss ff
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $libs/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $libs/$macro.lib
    }
  }
}

# cells kept from synthesis and repair
# The smallest drives crowd the pins, and plain flops have no scan twin. The HB delay cells are
# kept for hold repair alone (repair_hold), where they make the cheapest hold buffers at the
# SRAM inputs. Free to every repair, global-route repair in run 10 took an HB1xp67 as a slew
# buffer on a 65 um net to four BUFx2, which then missed the slew limit at 13 pins and the
# capacitance limit at its own output on the final database.
proc set_dont_use_cells {} {
  set barred {}
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICG* DFFASRHQN*} {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

proc delay_cells {} {
  return [get_lib_cells */HB*]
}

# hold repair, the one repair that may use the delay cells
proc repair_hold {args} {
  unset_dont_use [delay_cells]
  set status [catch {repair_timing -hold {*}$args} message]
  set_dont_use [delay_cells]
  if {$status} {
    error $message
  }
}

# M1 spacing of the clock rules
# No clock wire runs on M1, but the tree's rules asked 36 and 72 nm of spacing there. Read back
# from the routed database, every clock buffer's own pin shapes then broke them: 1,253 of the
# 2,768 markers left by run 10's first ECO route, which the router could not mend and routed
# around for twenty passes. Every rule gives M1 the layer's own spacing.
proc clock_rules_m1_spacing {} {
  set m1 [[[ord::get_db] getTech] findLayer M1]
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m1]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$m1 getSpacing]
    }
  }
}

# wire parasitics before extraction
# M8 and M9 carry no resistance in the kit, which stops power-grid analysis. Clock nets are
# estimated on M5 because the default clock wire is three times as resistive.
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# Constraints as the flow times them: the functional SDC with every name required to match
# something, and the test pins free, so that repair sees the shift paths too.
proc read_constraints {} {
  global func_sdc
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [format {
      set found [::strict_%1$s {*}$args]
      if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set status [catch {source $func_sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$status} {
    error "$func_sdc: $message"
  }
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set_input_delay {*}[at_mean_arrival core_clk] 0 $test_pins
  # The test pins change only between shift cycles of 10 ns, so their paths get ten core periods,
  # also where they reach ring_clk flops, which the crossing bound would otherwise hold to one.
  set_multicycle_path 10 -setup -from $test_pins
  set_multicycle_path 9 -hold -from $test_pins
  set_max_delay 10000 -from $test_pins -to [get_clocks ring_clk]
}

# Legalization keeps one site free on each side of every cell from global placement to global
# routing, against M2 end-of-line and spacing errors between the pins of abutting cells. With it,
# run 08's first router pass still had 39,458 violations (run 06 without it: 37,776), on a
# netlist of 2,556 more cells, so its own effect on the router is not known yet.
proc set_cell_padding {} {
  set_placement_padding -global -left 1 -right 1
}

# A stage writes its database under a temporary name and renames it when complete, so that a
# stage stopped part way leaves nothing that passes for finished output.
proc save_db {path} {
  write_db $path.part
  file rename -force $path.part $path
}

proc load_stage {odb} {
  read_db $odb
  read_libraries
  set_dont_use_cells
  set_wire_parasitics
  read_constraints
}

# failures that stop CI: unconstrained endpoints, unclocked registers and loops
# The timer counts an endpoint reached only from an asynchronous input as unconstrained, even
# where a set_max_delay bounds it, so those are looked up path by path.
proc check_constraints {} {
  set failed 0
  foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set loose {}
    foreach name [lrange $error 1 end] {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
      lappend loose $name
    }
    if {[llength $loose] || [llength $error] == 1} {
      puts "ERROR constraints: [lindex $error 0] [lrange $loose 0 9]"
      incr failed
    }
  }
  return $failed
}

# macros inside the core, on the grid, apart from each other, in R0 or MY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set failed 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      puts "ERROR macro $name is not fixed"
      incr failed
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "ERROR macro $name is oriented [$inst getOrient]"
      incr failed
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR macro $name lies outside the core"
      incr failed
    }
    foreach edge $edges {
      if {$edge % $grid} {
        puts "ERROR macro $name is off the manufacturing grid"
        incr failed
        break
      }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
        puts "ERROR macro $name overlaps $other"
        incr failed
      }
    }
    lappend boxes $name $edges
  }
  return $failed
}

# every supply pin on its net, and each net a connected grid
proc check_supplies {} {
  set failed 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "ERROR supply [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr failed
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::reports/grid_$net.rpt} message]} {
      puts "ERROR supply $net: $message"
      incr failed
    }
  }
  return $failed
}

# timing, area and cell reports of a stage
proc report_stage {stage} {
  global reports
  set file $reports/$stage.rpt
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set flops 0
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match DFF* $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set out [open $file w]
  puts $out "stage $stage"
  foreach scene {ss ff} {
    foreach {check side} {setup max hold min} {
      puts $out [format "%s %s: wns %.1f ps, tns %.1f ps" $check $scene \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  puts $out [format "utilization %.1f%% (%.0f um2 of %.0f um2 core, cells, taps and macros)" \
    [expr {100.0 * $used / $core_area}] $used $core_area]
  puts $out "standard cells $cells, flops $flops unswapped, $scan scan"
  puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  close $out
  report_cell_usage -verbose -file $reports/$stage.cells.rpt
  report_checks -path_delay max -group_path_count 5 -scenes ss -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes ff -format full_clock_expanded > $reports/$stage.hold.rpt
  puts [exec cat $file]
}

# violations in a detailed router's report
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
  return $violations
}

# wall-clock time of a step, for the logs
proc step {name} {
  puts "[clock format [clock seconds] -format %H:%M:%S] step: $name"
}
