# Illkirch-MTT detailed routing on a routed database, pass by pass, for the stages after the
# detailed route stage (sourced by route_repair.tcl)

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

# Routes in rounds: a round that stops on DRT-1231 gives the nets at those pins new wires and
# guides, and the next round routes them, up to three rounds. Returns the markers left.
proc route_rounds {iterations report top_layer} {
  set block [ord::get_db_block]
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
      dict set stopped [$iterm getNet] 1
    }
    foreach net [$block getNets] {
      $net clearGuides
    }
    reroute_nets [dict keys $stopped] $top_layer
  }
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
