# Clock gates beside their registers
# Synthesis gives each enable one gate, however far apart its registers are placed, and the
# tree under a gate then spans the die. Each gate is split by location: its registers are
# grouped on a grid, every group of at least min_group registers gets a copy of the gate at its
# centre, on the same enable, and smaller groups join the nearest copy. A copy is sized for
# its load.
proc split_clock_gates {grid min_group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int($grid * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" $iterm
    }
    # groups big enough for a gate of their own, the largest first
    set kept {}
    set small {}
    foreach key [lsort -command [list compare_groups $groups] [dict keys $groups]] {
      if {![llength $kept] || [llength [dict get $groups $key]] >= $min_group} {
        dict set kept $key [dict get $groups $key]
      } else {
        lappend small $key
      }
    }
    foreach key $small {
      lassign $key gx gy
      set best ""
      foreach other [dict keys $kept] {
        lassign $other ox oy
        set distance [expr {abs($ox - $gx) + abs($oy - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      dict set kept $best [concat [dict get $kept $best] [dict get $groups $key]]
    }
    set first 1
    dict for {key sinks} $kept {
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x [expr {int($x)}]
        incr sum_y [expr {int($y)}]
      }
      set x [expr {$sum_x / [llength $sinks]}]
      set y [expr {$sum_y / [llength $sinks]}]
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_[incr copies]]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$copy getName]_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set load [llength $sinks]
      set size [expr {$load > 24 ? "x4" : ($load > 8 ? "x2" : "x1")}]
      $copy swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
  }
  puts "clock gates: [llength $gates] gates, $copies copies added"
}
proc compare_groups {groups a b} {
  return [expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}]
}
