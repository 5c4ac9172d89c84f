# Scan: flop swap after the floorplan, chains stitched by location after global placement

set scan_core_chains 8

# ASAP7 has no scan_replace that survives, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold. No flop of this design has an asynchronous reset.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for SDFH"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found behind net [$net getName]"
}

# A synchronizer's first stage samples another domain or a reset pin. Its QN must feed
# only the second stage, so a chain may pass through it but never end on it.
proc samples_other_domain {inst domain domains} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {[$port getName] in {core_rst_n ring_rst_n}} {
          return 1
        }
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $domains $source]} {
        if {[dict get $domains $source] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# flops in a boustrophedon through bands of the given height, along x in each band
proc snake {flops band ascending} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {!$ascending} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# each flop's scan input from the output of the one before it
proc link_chain {flops prefix} {
  set block [ord::get_db_block]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[lindex $flops [expr {$i - 1}]] findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$i]
      $previous connect $net
    }
    [[lindex $flops $i] findITerm SI] connect [$previous getNet]
  }
}

proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set head [port_net scan_in\[$index\]]
  [[lindex $flops 0] findITerm SI] connect $head
  link_chain $flops scan_net_$index
  set tail [[lindex $flops end] findITerm QN]
  if {[$tail getNet] eq "NULL"} {
    $tail connect [odb::dbNet_create $block scan_net_${index}_tail]
  }

  # scan_out is tied low in the RTL; its port buffer now takes the chain's last QN
  set port [$block findBTerm scan_out\[$index\]]
  set driver [net_driver [$port getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tie [[$driver getInst] findITerm A]
    set tie_net [$tie getNet]
    $tie connect [$tail getNet]
  } else {
    set tie_net [$port getNet]
    $port disconnect
    $port connect [$tail getNet]
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
}

# Eight chains on core_clk, in columns of equal flop count, each running north on its west
# half and back south on its east half, so that both ends sit by the south pins. The ninth
# chain takes every ring_clk flop.
proc stitch_scan_chains {} {
  global scan_core_chains
  set block [ord::get_db_block]
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domains $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
  set core {}
  set ring {}
  dict for {inst domain} $domains {
    switch $domain {
      core_clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan: [$inst getName] is clocked by $domain" }
    }
  }

  set by_x {}
  foreach inst $core {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set chains {}
  for {set index 0} {$index < $scan_core_chains} {incr index} {
    set first [expr {$index * $count / $scan_core_chains}]
    set last [expr {($index + 1) * $count / $scan_core_chains - 1}]
    set column {}
    foreach item [lrange $by_x $first $last] {
      lappend column [lindex $item 1]
    }
    set half [expr {[llength $column] / 2}]
    set chain [concat [snake [lrange $column 0 [expr {$half - 1}]] $band 1] \
                      [snake [lrange $column $half end] $band 0]]
    lappend chains $index $chain core_clk
  }
  lappend chains $scan_core_chains [snake $ring $band 1] ring_clk

  foreach {index chain domain} $chains {
    # the last flop that is no first stage moves to the end
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
      if {![samples_other_domain [lindex $chain $k] $domain $domains]} break
    }
    if {$k < 0} {
      error "scan: every flop of chain $index is a synchronizer's first stage"
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    connect_chain $index $chain
    puts "scan: chain $index on $domain, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  }
}

# Chains re-ordered by clock leaf once the tree is built
# Stitched by location, a chain hops between leaves at every few flops, and the arrivals of
# neighbouring leaves differ by up to 80 ps where one is behind a clock gate. Each hop that
# goes to a later leaf then needs hold delay. Inside each chain the flops are grouped by the
# net at their clock pin, the groups taken in the order of their mean place in the chain, so
# that the chain keeps its course and crosses from leaf to leaf only once a group. The head
# and tail stay where they are, so that the ports and the rule on synchronizers' first stages
# hold unchanged. Buffers left driving nothing are removed.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set seen {}
  while {1} {
    # loads of the net, through buffers, up to the next scan input
    set frontier [list $net]
    set next ""
    for {set depth 0} {$depth < 16 && $next eq "" && [llength $frontier]} {incr depth} {
      set further {}
      foreach n $frontier {
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend further [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $further
    }
    if {$next eq ""} break
    if {[dict exists $seen $next]} {
      error "scan: chain $index loops at [$next getName]"
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc restitch_scan_by_leaf {} {
  global scan_core_chains
  set block [ord::get_db_block]
  set removed 0
  set hops_before 0
  set hops_after 0
  for {set index 0} {$index <= $scan_core_chains} {incr index} {
    set flops [chain_flops $index]
    if {[llength $flops] < 3} {
      error "scan: chain $index has [llength $flops] flops"
    }
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set middle [lrange $flops 1 end-1]
    set groups {}
    set position 0
    foreach inst $middle {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $position $inst]
      incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order [list $head]
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] { lappend order [lindex $member 1] }
    }
    lappend order $tail
    # leaf changes along the chain, before and after
    foreach {list counter} [list $flops hops_before $order hops_after] {
      for {set i 1} {$i < [llength $list]} {incr i} {
        if {[[[lindex $list $i] findITerm CLK] getNet] ne [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]} {
          incr $counter
        }
      }
    }
    # reconnect every scan input after the head to its new predecessor's output
    set old_nets {}
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    link_chain $order scan_leaf_net_$index
    # buffers that fed only old scan inputs
    set frontier $old_nets
    while {[llength $frontier]} {
      set next {}
      foreach net [lsort -unique $frontier] {
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          set inst [$driver getInst]
          if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
          lappend next [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          incr removed
        }
        odb::dbNet_destroy $net
      }
      set frontier $next
    }
    if {[llength [chain_flops $index]] != [llength $flops]} {
      error "scan: chain $index lost flops in re-ordering"
    }
  }
  puts "scan: chains re-ordered by clock leaf, leaf changes $hops_before -> $hops_after, $removed buffers removed"
}
