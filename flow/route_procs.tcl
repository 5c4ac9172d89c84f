# Illkirch-MTT detailed routing on a routed database, pass by pass, for the stages after the
# detailed route stage (sourced by eco.tcl and route_repair.tcl)

# spacing of the clock rules on the lower layers
# No clock wire runs on M1, but the tree's rules ask 36 and 72 nm of spacing there, which every
# clock buffer's own pin shapes break (see clock_rules_m1_spacing in setup.tcl). The tree
# builder's rules (CTS_NDR_*) also ask twice the spacing on every other layer. Their M2 stubs at
# the buffer pins then stood too close to the M2 rails: in run 12, 7 of the 19 markers that the
# ECO's route left were M2 spacing between the ring clock's root nets and VDD or VSS, there from
# the route's first pass on. As the trunk's rule already does (see the tree stage), they take the
# layer's own spacing on M2 to M4 too, for the routes after the detailed route stage; M5 to M7
# keep theirs.
proc clock_rules_low_spacing {} {
  clock_rules_m1_spacing
  set tech [ord::get_db_tech]
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    if {![string match CTS_NDR_* [$rule getName]]} continue
    foreach name {M2 M3 M4} {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
}

# clock wires held at their drawn widths
# The router reads a net's wires from the database at the layer's default width: its reader
# passes over the rule that a wire's paths carry. The trunk rule's clock wires (120 nm on M5,
# 160 nm on M6 and M7) then read as 24 and 32 nm wires, and the routes after the detailed route
# stage laid signal wires beside them at the narrow wires' spacing: the 13 M5 and M6 spacings
# between signal wires and the trunk's wires that run 12's first sign-off failed. With every
# rule taken off for its route (commit b60cfab), run 12's repair stage then wrote every clock
# net back without its rule, at the default width, and one of them lost part of its parasitics.
# The router reads a special net's shapes at their drawn size and routes no special net, but made
# special, a clock net's own pins broke the router: it took the wires off the special nets that it
# read (run 13's first ECO route left all 86 clock nets without wires) and stopped on a segment
# fault while writing the access points of their pins (run 13's second ECO route, and a trial on
# a small routed block). So for the route, each clock net under a rule that has wires loses them,
# kept as records of the wire's paths, and one special net without pins
# (mtt_held_clock_wires) carries them as shapes drawn at the rule's widths; the clock nets have
# neither wires nor guides, so the router leaves them alone. After the route that net goes, each
# clock net's wire is written back from its records, and the written wire must decode to the
# same records. Clock nets without wires keep their rules and are routed as usual. Returns a dict
# of the held nets and their records.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set held {}
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] eq "NULL"} continue
    dict set held $net [wire_records [$net getWire]]
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  if {![dict size $held]} {
    return {}
  }
  if {[$block findNet mtt_held_clock_wires] ne "NULL"} {
    error "route: a net mtt_held_clock_wires is already in the design"
  }
  set holder [odb::dbNet_create $block mtt_held_clock_wires]
  $holder setSigType CLOCK
  $holder setSpecial
  set swire [odb::dbSWire_create $holder ROUTED]
  foreach shape $shapes {
    lassign $shape kind what x1 y1 x2 y2 direction
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $what $x1 $y1 STRIPE
    } else {
      odb::dbSBox_create $swire $what $x1 $y1 $x2 $y2 STRIPE $direction
    }
  }
  dict for {net records} $held {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  }
  puts "route: [dict size $held] clock nets under rules held as [llength $shapes] shapes at their\
    drawn widths"
  return $held
}

proc release_clock_wires {held} {
  if {![dict size $held]} return
  set block [ord::get_db_block]
  odb::dbNet_destroy [$block findNet mtt_held_clock_wires]
  dict for {net records} $held {
    write_wire $net $records
    if {[wire_records [$net getWire]] ne $records} {
      error "route: the wires of [$net getName] were not written back as they were"
    }
  }
  puts "route: [dict size $held] clock nets written back with their wires"
}

# A wire as records: {path LAYER TYPE RULE}, {point X Y}, {point X Y EXT}, {via VIA},
# {techvia VIA} and {rect DX1 DY1 DX2 DY2}, where RULE is the path's layer rule or NULL. The
# decoder gives no patch rectangle in Tcl, so the patches' offsets are read from the wire's data
# (opcode 14 and its three operands), in the same order. Junctions, shorts, virtual wires and
# colours are not read: the router writes none, and a wire with one stops the stage.
proc wire_records {wire} {
  set name [[$wire getNet] getName]
  set rects [wire_rects $wire]
  set records {}
  set used 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend records [list path [$decoder getLayer] [$decoder getWireType] NULL] }
      4 { lappend records [list point {*}[$decoder getPoint]] }
      5 { lappend records [list point {*}[$decoder getPoint_ext]] }
      6 { lappend records [list via [$decoder getVia]] }
      7 { lappend records [list techvia [$decoder getTechVia]] }
      8 {
        if {$used >= [llength $rects]} {
          error "route: wire of $name: a patch that the wire's data does not hold"
        }
        lappend records [list rect {*}[lindex $rects $used]]
        incr used
      }
      9 - 10 {}
      11 {
        set last [lindex $records end]
        if {[lindex $last 0] ne "path" || [lindex $last 3] ne "NULL"} {
          error "route: wire of $name: a rule that does not follow a path"
        }
        lset records end 3 [$decoder getRule]
      }
      12 break
      default {
        error "route: wire of $name: decoder record $op is not read"
      }
    }
  }
  if {$used != [llength $rects]} {
    error "route: wire of $name: $used of [llength $rects] patches read"
  }
  return $records
}

proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  return $rects
}

# Writes a net's wire from its records, in place of any wire that it has.
proc write_wire {net records} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach record $records {
    set values [lrange $record 1 end]
    switch -- [lindex $record 0] {
      path {
        lassign $values layer type rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        # x and y, or x, y and the extension (the written wire's records are compared after)
        $encoder addPoint {*}$values
      }
      via { $encoder addVia {*}$values }
      techvia { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
    }
  }
  $encoder end
}

# The shapes of a net's wires as the database draws them: {box LAYER X1 Y1 X2 Y2 DIRECTION} and
# {via VIA X Y}. A path's width is its rule's, or else the layer's; a point without an extension
# extends by half the width. The patches' offsets are read as wire_records reads them.
proc wire_shapes {wire} {
  set name [[$wire getNet] getName]
  set rects [wire_rects $wire]
  set shapes {}
  set used 0
  set layer NULL
  set rule NULL
  set width 0
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set rule NULL
        set width [$layer getWidth]
        set point {}
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point]} {
          lappend shapes [segment_box $name $layer $width $point [list $x $y $ext]]
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![llength $point]} {
          error "route: wire of $name: a via without a point"
        }
        lassign $point x y
        lappend shapes [list via $via $x $y]
        # a path can go on past its via, on the via's other layer
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        set point [list $x $y -1]
      }
      8 {
        if {$used >= [llength $rects] || ![llength $point]} {
          error "route: wire of $name: a patch that the wire's data does not hold"
        }
        lassign [lindex $rects $used] dx1 dy1 dx2 dy2
        incr used
        lassign $point x y
        lappend shapes [patch_box $name $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      9 - 10 {}
      11 {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        set width [$layer_rule getWidth]
      }
      12 break
      default {
        error "route: wire of $name: decoder record $op is not read"
      }
    }
  }
  if {$used != [llength $rects]} {
    error "route: wire of $name: $used of [llength $rects] patches read"
  }
  return $shapes
}

# A segment's box; the router reads a stripe of odd width off its centre line, so none is drawn.
proc segment_box {name layer width from to} {
  if {$width % 2} {
    error "route: wire of $name: odd width $width on [$layer getName]"
  }
  set half [expr {$width / 2}]
  lassign $from x1 y1 e1
  lassign $to x2 y2 e2
  if {$e1 < 0} {set e1 $half}
  if {$e2 < 0} {set e2 $half}
  if {$x1 == $x2 && $y1 != $y2} {
    if {$y1 > $y2} {
      lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
    }
    return [list box $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] \
      [expr {$y2 + $e2}] $odb::dbSBox_VERTICAL]
  }
  if {$y1 != $y2} {
    error "route: wire of $name: a diagonal segment on [$layer getName]"
  }
  if {$x1 > $x2} {
    lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
  }
  return [list box $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] \
    [expr {$y1 + $half}] $odb::dbSBox_HORIZONTAL]
}

# A patch's box, read along the side whose width is even, the longer one if both are.
proc patch_box {name layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dy % 2 == 0 && ($dx % 2 || $dx >= $dy)} {
    set direction $odb::dbSBox_HORIZONTAL
  } elseif {$dx % 2 == 0} {
    set direction $odb::dbSBox_VERTICAL
  } else {
    error "route: wire of $name: patch of odd size $dx by $dy on [$layer getName]"
  }
  return [list box $layer $x1 $y1 $x2 $y2 $direction]
}

# The router's own schedule (its strategy table), one row a pass: clip size, offset, maze
# iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 DRC,
# 1 all, 2 near DRC, 3 incremental) and whether to follow the guides. Rows that would rip up
# every net run incrementally here instead, routing only the nets without wires, so that the
# nets that kept their wires move only in the passes that repair markers.
proc route_schedule {passes} {
  set s 8
  set m 32
  set rows [list \
    [list 7  0 3 $s 0 $s 0.95 3 1] [list 7 -2 3 $s $s $s 0.95 3 1] [list 7 -5 3 $s $s $s 0.95 3 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend rows [list 7 $offset 8 $s $m [expr {2 * $s}] 0.95 0 0]
  }
  foreach {offset fixed} {0 3 -1 3 -2 3 -3 3 -4 3 -5 4 -6 4} {
    lappend rows [list 7 $offset 8 [expr {2 * $s}] $m [expr {$fixed * $s}] 0.95 0 0]
  }
  lappend rows [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 3 0]
  foreach {offset drc fixed mode} {0 4 4 0 -1 4 4 0 -2 4 10 0 -3 4 10 0 -4 4 10 0 -5 1 10 2 -6 4 10 0} {
    lappend rows [list 7 $offset 8 [expr {$drc * $s}] $m [expr {$fixed * $s}] 0.95 $mode 0]
  }
  return [lrange $rows 0 [expr {$passes - 1}]]
}

# One detailed route of the nets that have guides, pass by pass. A pass that stops on a pin
# without an access point (DRT-1231) ends the route with what the passes before it left, and
# the pins are returned.
proc route_passes {passes report} {
  detailed_route -single_step_dr -output_drc $report -drc_report_iter_step 1 -verbose 1
  set pins {}
  set pass 0
  foreach row [route_schedule $passes] {
    set failed [catch {tee -variable step_log [list drt::step_dr {*}$row]} message]
    if {$failed} {
      set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $step_log] {set pin}]
      if {$message ne "DRT-1231" || ![llength $pins]} {
        error "route: detailed route failed in pass $pass: $message"
      }
      puts "route: pass $pass stopped on DRT-1231 at [lsort -unique $pins]; the route keeps pass [expr {$pass - 1}]"
      break
    }
    incr pass
    if {[drt::detailed_route_num_drvs] == 0} break
  }
  drt::step_end
  return [lsort -unique $pins]
}

# A guide as a record {LAYER VIA_LAYER XMIN YMIN XMAX YMAX CONGESTED JUMPER TERM}, and back.
proc guide_record {guide} {
  set box [$guide getBox]
  return [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
}

proc guide_create {net record} {
  lassign $record layer via x1 y1 x2 y2 congested jumper term
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net $layer $via $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

# Routes in rounds: a round that stops on DRT-1231 gives the nets at those pins new wires and
# guides, and the next round routes them, up to three rounds. Returns the markers left.
# A stopped pass can leave the nets that it was routing half wired: in run 18 the ECO route
# stopped in its first pass, and the next round, which routed only the stopped pin's net, ended
# on DRT-0206 with 153 nets broken. So the next round routes every net of the route again, each
# from its wires' removal and its own guides as the route began. Even so, that next round left
# 858 markers that 15 passes did not clear, shorts of the rerouted nets against wires that
# stood. So with a file STOPS, a stop instead adds the names of the nets at those pins to it
# and ends the session with exit code 3, and the stage runs again in a new session from the
# database before the route, with those nets rerouted from the start (see flow/eco_route.tcl).
proc route_rounds {iterations report top_layer {stops ""}} {
  set block [ord::get_db_block]
  set held [hold_clock_wires]
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [lmap guide [$net getGuides] {guide_record $guide}]
    if {[llength $guides]} {
      dict set routed $net $guides
    }
  }
  puts "route: [dict size $routed] nets to route"
  for {set round 1} {1} {incr round} {
    file delete $report
    set pins [route_passes $iterations $report]
    if {![llength $pins]} break
    if {$round == 3} {
      error "route: the route stopped on DRT-1231 in three rounds"
    }
    set stopped {}
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route: no net at pin $pin"
      }
      if {[[$iterm getNet] isSpecial]} {
        error "route: pin $pin without access point is on special net [[$iterm getNet] getName]"
      }
      dict set stopped [$iterm getNet] 1
    }
    if {$stops ne ""} {
      set file [open $stops a]
      foreach net [dict keys $stopped] {
        puts $file [$net getName]
      }
      close $file
      puts "route: the nets at those pins are added to $stops, and the route starts again in a\
        new session"
      exit 3
    }
    foreach net [$block getNets] {
      $net clearGuides
    }
    set restored 0
    dict for {net guides} $routed {
      if {[dict exists $stopped $net]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      foreach guide $guides {
        guide_create $net $guide
      }
      incr restored
    }
    puts "route: $restored nets of the route lose their wires and get their guides back"
    reroute_nets [dict keys $stopped] $top_layer
    foreach net [dict keys $stopped] {
      dict set routed $net [lmap guide [$net getGuides] {guide_record $guide}]
    }
  }
  release_clock_wires $held
  if {![file exists $report]} {
    error "route: the router wrote no marker report"
  }
  return [lindex [marker_nets $report] 0]
}

# Nets that lose their wires after a route get guides that cover their pins, one gcell wider
# all round, on every routing layer from M1 to the top signal layer, since the guides of every
# net that kept its wires were taken off.
proc reroute_nets {nets top_layer} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer
    if {[$layer getName] eq $top_layer} break
  }
  set grid [[ord::get_db_block] getGCellGrid]
  set margin [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [$net getITerms] {
      $box merge [$iterm getBBox]
    }
    set guide [odb::Rect]
    $guide init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $guide 0
    }
    puts "route: wires of [$net getName] removed, guides over its pins"
  }
}

# The markers of a router report, each counted once (a second route in one session lists the
# first one's markers again), and the nets that they name as "net:NAME" in their srcs lines.
# Every line of the report must be read, or the stage stops.
proc marker_nets {report} {
  set markers {}
  set nets {}
  set marker ""
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: } $line]} {
      set marker $line
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> srcs]} {
      append marker $line
      # Names keep their backslashes, so the line is split on blanks, not read as a list.
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {^\s+bbox = \(} $line]} {
      dict set markers "$marker$line" 1
    } else {
      error "route: unread line in $report: $line"
    }
  }
  return [list [dict size $markers] [dict keys $nets]]
}
