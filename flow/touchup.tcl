# Illkirch-MTT timing touch-up on the repaired routed database: the last setup, hold and slew
# misses mended by threshold-voltage swaps alone, on this database's own extracted parasitics

# A cell's SLVT, LVT and RVT twins share one layout and differ only in their implant layers, so
# a swap keeps every wire and every extracted parasitic. The stage writes the swaps as a list,
# and the final stage makes them on the repaired database: extraction drops the router's patches
# from the database in memory, so this session, which extracts, writes no database.
source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/5_3_repair.odb
read_libraries
set_dont_use_cells
set_wire_parasitics

# parasitics, then constraints
# The port budgets take the register of mean clock arrival as their reference when the
# constraints are read (at_mean_arrival), and the sign-off run reads them after the parasitics.
# Read before them, as the ECO stage does, they take a register chosen on estimated wires: in
# run 13 the ECO read +5.0 ps of hold at FF, with 124.5 ps of clock latency at its reference,
# where the sign-off run read -0.74 ps at ring.ring_out_data[20] from scan_in[8].
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_touchup.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/5_4_touchup.spef
}
read_constraints

# Margins on the sign-off's limits, in ps. The swaps move no wire, so the parasitics here are
# the final ones, and only the pin capacitance of a swapped cell changes. But the port budgets
# here are measured from another register than in the sign-off run: that one times each corner
# in a session of its own, so at_mean_arrival takes the register nearest the mean of that
# corner alone, where this session, with both corners, takes the one nearest both means. On
# run 13's repaired database, scan_in[8] to ring.ring_out_data[20] read +1.05 ps of hold at FF
# here (reference ring.first_data[3], 114.0 ps of clock latency) and -0.74 ps in the sign-off
# run (ring.ring_out_data[24], 112.2 ps). Hold keeps 3 ps and setup 2 ps for that.
set setup_margin 2
set hold_margin 3
set slew_margin 0.02
# a hold swap takes a cell only where setup at SS keeps this much slack
set setup_room 25

set block [ord::get_db_block]
proc twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" twin
  if {$twin eq $master || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}
proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

# Cells that drive a clock keep their masters, so that the tree keeps its delays.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}

# the swaps made, by instance, and their count (a cell may be swapped twice)
set swaps {}
set swap_count 0
proc swap {cell master why} {
  global swaps swap_count
  set name [[sta::sta_to_db_inst $cell] getName]
  puts "touchup: $name [get_property $cell ref_name] to $master ($why)"
  replace_cell $cell $master
  dict set swaps $name $master
  incr swap_count
}

# The cells of the worst path to each endpoint that misses, with the worst setup slack at SS
# at each cell's output. The paths are read out in full before any query or swap, which drops
# them.
proc missing_paths {corner side margin} {
  global clock_drivers
  set found {}
  foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
      if {[dict exists $clock_drivers [get_full_name [get_cells -of_objects $pin]]]} continue
      lappend pins $pin
    }
    lappend found [list [get_full_name [$end pin]] $pins]
  }
  set paths {}
  foreach path $found {
    lassign $path end pins
    lappend paths [list $end [lmap pin $pins {
      list [get_cells -of_objects $pin] [get_property $pin slack_max]
    }]]
  }
  return $paths
}

proc worst_slack {corner side} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
  return [$path slack]
}

# Input pins over the slew limit at SS less the margin, read from the timer's own report. The
# libraries' default limit (0.32 ns) is the one that holds, with no limit in the constraints;
# it is tightened by the margin for this count only. Every line of the report must be read.
proc slew_misses {margin} {
  set_max_transition [expr {(1 - $margin) * 320}] [current_design]
  tee -variable text {report_check_types -max_slew -violators -scenes ss}
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "touchup: unread line in the slew report: $line"
    }
    dict set misses $pin $slew
  }
  return $misses
}

proc report_touchup {when} {
  foreach {corner side} {ss max ss min ff max ff min} {
    puts [format "touchup: %s %s wns %.2f ps %s" $corner $side [expr {1e12 * [worst_slack $corner $side]}] $when]
  }
  puts "touchup: [dict size [slew_misses 0]] pins over the slew limit at SS $when"
}
report_touchup "before the swaps"

# slew: the driver of each pin over the limit takes its SLVT twin
step "slew"
dict for {pin slew} [slew_misses $slew_margin] {
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_cells -of_objects $other]
    }
  }
  if {$driver eq "" || [dict exists $clock_drivers [get_full_name $driver]]} {
    puts "touchup: $pin at $slew has no driver to swap"
    continue
  }
  set master [twin [get_property $driver ref_name] SL]
  if {$master eq ""} {
    puts "touchup: $pin at $slew: its driver [get_full_name $driver] has no faster twin"
    continue
  }
  swap $driver $master "slew $slew at $pin"
}

# setup: the cells of each missing path take their SLVT twins, until setup passes or no missing
# path has a cell left to swap
step "setup"
while {1} {
  set count $swap_count
  foreach path [missing_paths ss max $setup_margin] {
    lassign $path end cells
    foreach cell $cells {
      lassign $cell instance
      set master [twin [get_property $instance ref_name] SL]
      if {$master ne "" && [vt_of [get_property $instance ref_name]] ne "SL"} {
        swap $instance $master "setup at $end"
      }
    }
  }
  if {$swap_count == $count} break
}

# hold: each missing path gives one cell a slower twin (SLVT to LVT, LVT to RVT) a round, the one
# with the most setup slack at SS, and only where that slack is at least setup_room
step "hold"
while {1} {
  set count $swap_count
  foreach path [missing_paths ff min $hold_margin] {
    lassign $path end cells
    set best ""
    set room $setup_room
    foreach cell $cells {
      lassign $cell instance slack
      set vt [vt_of [get_property $instance ref_name]]
      if {$vt in {SL L} && $slack >= $room} {
        set best $instance
        set room $slack
        set slower [twin [get_property $instance ref_name] [expr {$vt eq "SL" ? "L" : "R"}]]
      }
    }
    if {$best ne "" && $slower ne ""} {
      swap $best $slower "hold at $end"
    }
  }
  if {$swap_count == $count} break
}
report_touchup "after $swap_count swaps of [dict size $swaps] cells"

# the swaps, one line each, instance and master, for the final stage
set file [open $build/5_4_touchup.swaps.part w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file
file rename -force $build/5_4_touchup.swaps.part $build/5_4_touchup.swaps
