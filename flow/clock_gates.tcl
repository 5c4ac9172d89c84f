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
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_[incr copies]]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$copy getName]_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      # ICGx2 at least, because an ICGx1 took 69 ps to reach three registers 28 um away
      set load [llength $group]
      set size [expr {min(5, 2 + $load / 6)}]
      $copy swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
      $copy setLocation [expr {$sum_x / $load}] [expr {$sum_y / $load}]
      $copy setPlacementStatus PLACED
      lappend gated_nets $net
    }
  }
  puts "clock gates: [llength $gates] gates, $copies copies added"
  return $gated_nets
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
