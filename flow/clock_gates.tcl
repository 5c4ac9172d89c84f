# Clock gates beside their registers
# Synthesis gives each enable one gate, however far apart its registers are placed. Each gate is
# split so that every copy drives its own small group of registers directly, as the leaf of
# the tree: a gate's registers are halved across the longer side of their bounding box until a
# group holds at most max_sinks registers within max_span um. Every group, however small, gets a
# copy of the gate at its centre on the same enable, sized for its load. The gated nets are
# returned so that the tree builder leaves them alone.
proc split_clock_gates {max_sinks max_span} {
  set block [ord::get_db_block]
  set span [expr {int($max_span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set gated_nets {}
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set first 1
    foreach group [split_group $sinks $max_sinks $span] {
      if {$first} {
        set copy $gate
        set net [[$gate findITerm GCLK] getNet]
        set first 0
      } else {
        lassign [copy_for_group $gate {CLK ENA SE} GCLK [$gate getName]_split_[incr copies] _gclk \
          $group] copy net
      }
      # ICGx2 at least, because an ICGx1 took 69 ps to reach three registers 28 um away
      set load [llength $group]
      set size [expr {min(5, 2 + $load / 6)}]
      $copy swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
      place_at_centre $copy $group
      lappend gated_nets $net
    }
  }
  puts "clock gates: [llength $gates] gates, $copies copies added"
  return $gated_nets
}

# A copy of inst named name, with its input pins on the same nets as inst's, driving from its
# output pin a new clock net (name and suffix) that takes over the group's sinks
proc copy_for_group {inst inputs output name suffix group} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach pin $inputs {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $name$suffix]
  $net setSigType CLOCK
  [$copy findITerm $output] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $copy $net]
}

# an instance placed at the mean of a group of {x y iterm}
proc place_at_centre {inst group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# groups of {x y iterm} by halving at the median of the longer side
proc split_group {sinks max_sinks span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $span] \
    [split_group [lrange $sorted $half end] $max_sinks $span]]
}

# Register leaves of one clock, split by place
# Each leaf buffer of the named clock's register tree whose registers spread wider than
# max_span um, or number more than max_sinks, keeps the first group, moved to its centre, and
# every further group gets a copy of the buffer at its centre, on the same input net. The
# groups come from the same halving as the gates.
proc split_register_leaves {clock max_sinks max_span} {
  set block [ord::get_db_block]
  set span [expr {int($max_span * [$block getDbUnitsPerMicron])}]
  set leaves 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_${clock}_regs [$net getName]]} continue
    set driver ""
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set registers_only 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {!$registers_only || $driver eq "" || ![llength $sinks]
        || ![string match BUF* [[$driver getMaster] getName]]} continue
    set groups [split_group $sinks $max_sinks $span]
    if {[llength $groups] < 2} continue
    incr leaves
    set first 1
    foreach group $groups {
      if {$first} {
        set copy $driver
        set first 0
      } else {
        set copy [lindex [copy_for_group $driver A Y [$driver getName]_split_[incr copies] _net $group] 0]
      }
      place_at_centre $copy $group
    }
  }
  puts "clock leaves: $clock, $leaves leaves split, $copies copies added"
  return $copies
}

# Enable trees
# After the split, a gate enable reaches dozens of gate copies across the die, and the scan
# enable and test_mode reach every flop and gate. Each such net gets a buffer tree of its own:
# the buffers that placement repair put on it are removed, and its loads are grouped bottom up,
# by the same halving as the gates, under one buffer at the centre of each group. Every load
# is driven from a buffer of its first level, so a weak source never drives an enable pin over
# a long wire. A buffer right behind a port stays, since the sign-off check wants one there.
# Only gate enables and scan enables join a tree. Other loads of the source go back on the
# source net and are left to repair_design: inside a tree they sat one or two buffers behind
# their driver, which cost their paths 70 ps.
proc enable_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

proc enable_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match ICG* $master] && $pin in {ENA SE}) || ([string match SDFH* $master] && $pin eq "SE")}]
}

proc build_enable_tree {source levels} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # loads behind the old buffers
  set sinks {}
  set others {}
  set buffers {}
  set frontier [list $source]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net ne $source && [llength [$net getBTerms]]} {
        puts "clock gates: [$source getName] reaches a port through buffers and keeps them"
        return 0
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[enable_pin $iterm]} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $x $y $iterm]
        } else {
          lappend others $iterm
        }
      }
    }
    set frontier $next
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }
  foreach iterm $others {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $others {
    $iterm connect $source
  }

  # groups from the loads up
  set added 0
  set level 0
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] max_sinks max_span master
    if {[llength $sinks] <= $max_sinks && $level > 0} break
    set span [expr {int($max_span * [$block getDbUnitsPerMicron])}]
    set groups [split_group $sinks $max_sinks $span]
    set parents {}
    set made 0
    foreach group $groups {
      if {[llength $group] == 1 && $level > 0} {
        lappend parents [lindex $group 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name enable_tree_[incr ::enable_tree_count]
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list $x $y [$buffer findITerm A]]
      incr made
    }
    incr added $made
    if {!$made} break
    set sinks $parents
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $source
  }
  return [expr {$added - [llength $buffers]}]
}

# Leaf nets of a clock, each as {net {register clock pins} mean arrival}, and the median
# arrival over all its registers, from the timer as it stands
proc register_leaves {clock} {
  set leaves {}
  set arrivals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} continue
    set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/CLK}]
    if {$clock ni [lmap found [get_property [lindex $pins 0] clocks] {get_name $found}]} continue
    set sum 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      set sum [expr {$sum + $arrival}]
    }
    lappend leaves [list $net $sinks [expr {$sum / [llength $sinks]}]]
  }
  set sorted [lsort -real $arrivals]
  return [list $leaves [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
}

# A buffer between each early leaf net and its registers, sized by their count
proc delay_early_leaves {clock margin} {
  set block [ord::get_db_block]
  lassign [register_leaves $clock] leaves median earliest latest
  set added 0
  foreach leaf $leaves {
    lassign $leaf net sinks mean
    if {$mean >= $median - $margin} continue
    set count [llength $sinks]
    set size [expr {$count <= 4 ? "BUFx2" : ($count <= 10 ? "BUFx4f" : "BUFx6f")}]
    set name clock_delay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_SL] $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    set group {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend group [list $x $y $iterm]
      $iterm disconnect
      $iterm connect $wire
    }
    place_at_centre $buffer $group
    incr added
  }
  puts "clock balance: $clock registers [format "%.1f %.1f %.1f" $earliest $median $latest] ps\
    (earliest, median, latest), $added early leaves delayed"
  return $added
}
