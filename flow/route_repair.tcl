# Illkirch-MTT route repair on the ECO's database: the router's last markers routed again, with
# the clock nets' wide wires seen at their drawn widths

source flow/setup.tcl
source flow/route_procs.tcl
set ::clock_tree_built 1
load_stage $build/5_2_eco.odb
set block [ord::get_db_block]

# the tree builder's rules, with the layer's own spacing on M1 to M4 (see clock_rules_low_spacing)
clock_rules_low_spacing

# nets to route again
# Signal nets that a marker of the ECO's route names lose their wires and are routed afresh, as
# are signal nets left without wires. Clock and supply nets keep theirs, so that the tree's
# delays stay as extracted.
# Without the ECO's marker report (its route ran only if it touched a cell), the markers are
# not known and the router runs to find them.
set eco_report $reports/5_2_eco.drc.rpt
if {[file exists $eco_report]} {
  lassign [marker_nets $eco_report] markers names
} else {
  puts "route: no marker report from the ECO's route"
  lassign {unknown {}} markers names
}
set nets {}
foreach name $names {
  # The clock nets under rules keep their wires; a marker against them names their holder (see
  # hold_clock_wires), and its other net is routed again.
  if {$name eq "mtt_held_clock_wires"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set nets $net 1
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  # A clock net under a rule has wires from the routes before; the routes after the detailed
  # route stage hold them (see hold_clock_wires).
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "route: clock net [$net getName] has no wires"
  }
  dict set nets $net 1
  incr unwired
}
set nets [dict keys $nets]
puts "route: $markers markers in the ECO's route, [llength $nets] nets to route again ($unwired without wires)"

# routing, a round for each stop on a pin without access point
# Only the nets to route have guides. The router runs even with none, since its first pass
# checks the whole die by the LEF's rules (see below).
# The passes all run in the router's incremental rip-up mode. In any other mode, a pass that
# starts from fewer than the router's threshold of markers becomes one of the "guides tiles" or
# "stubborn tiles" kind, which counts only its own tiles: in run 13 this stage's third pass,
# of the guides kind, reported 0 where the second had left the 13 markers that the sign-off
# run found, and in two rounds of run 14's first try that pass changed nothing and reported 0
# each time. A pass of the incremental kind takes the whole die and counts every marker.
rename route_schedule route_schedule_of_the_eco
proc route_schedule {passes} {
  return [lmap row [route_schedule_of_the_eco $passes] {lreplace $row 7 7 3}]
}

set report $reports/5_3_repair.drc.rpt
file delete $report
foreach net [$block getNets] {
  $net clearGuides
}
reroute_nets $nets M7
# The clock nets under rules keep them: route_rounds holds their wires as special shapes at
# their drawn widths for the route (see hold_clock_wires), so that the router judges the spacing
# of signal wires beside them as the sign-off run does.
step "detailed route"
set iterations 20
if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(MTT_ROUTE_ITERATIONS)
}

# The markers of the route's last pass that listed any are checked again in place, with the
# clock wires held at their drawn widths, and the signal nets of those that stand are routed
# again, in up to three rounds. On run 13's repaired database the check finds the 13 markers
# that the sign-off run found there; in run 14's first try, with the router's own schedule,
# rounds 1 and 2 each left markers (13, then 8) that the next round took up.
proc marker_places {report} {
  set places {}
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> srcs]} {
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend places [list $type $nets $layer $x1 $y1 $x2 $y2]
    } else {
      error "route: unread line in $report: $line"
    }
  }
  return $places
}

# Returns the markers that stand, as {type nets layer x1 y1 x2 y2} in um.
proc standing_markers {report check} {
  set last ""
  set passes [lsort -integer [lmap file [glob -nocomplain $report-*.rpt] {
    regsub {^.*-([0-9]+)\.rpt$} $file {\1}
  }]]
  foreach pass $passes {
    if {[llength [marker_places $report-$pass.rpt]]} {
      set last $report-$pass.rpt
    }
  }
  if {$last eq ""} {
    return {}
  }
  set places [marker_places $last]
  set box {}
  foreach place $places {
    lassign $place type nets layer x1 y1 x2 y2
    if {![llength $box]} {
      set box [list $x1 $y1 $x2 $y2]
    }
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
  # 2 um round the router's markers, in database units
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set box [list [expr {round(($x1 - 2) * $units)}] [expr {round(($y1 - 2) * $units)}] \
    [expr {round(($x2 + 2) * $units)}] [expr {round(($y2 + 2) * $units)}]]
  file delete $check
  set held [hold_clock_wires]
  drt::check_drc -box $box -output_file $check
  release_clock_wires $held
  if {![file exists $check]} {
    error "route: the check around [file tail $last]'s markers wrote no report"
  }
  # A marker of the check stands where it meets one of the router's on the same layer; the
  # check's other markers, at the edges of its own tiles, are left to the sign-off run.
  set standing {}
  foreach found [marker_places $check] {
    lassign $found type nets layer x1 y1 x2 y2
    foreach place $places {
      lassign $place - - other u1 v1 u2 v2
      if {$other eq $layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        lappend standing $found
        break
      }
    }
  }
  puts "route: [llength $places] markers in [file tail $last], [llength $standing] of the check's\
    [llength [marker_places $check]] markers around them meet them"
  return $standing
}

set check $reports/5_3_repair.check.rpt
for {set round 1} {1} {incr round} {
  file delete {*}[glob -nocomplain $report-*.rpt]
  set left [route_rounds $iterations $report M7]
  set standing [standing_markers $report $check]
  puts "route: round $round: $left markers in the router's last pass, [llength $standing] standing"
  if {![llength $standing] || $round == 3} break
  set nets {}
  foreach marker $standing {
    foreach name [lindex $marker 1] {
      if {$name eq "mtt_held_clock_wires"} continue
      # The reports escape the brackets in a net's name.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route: no net $name"
      }
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  if {![dict size $nets]} {
    puts "route: no signal net in the standing markers to route again"
    break
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
  reroute_nets [dict keys $nets] M7
}
puts "route: [llength $standing] markers stand after the repair"

global_connect
check_placement -verbose
save_db $build/5_3_repair.odb
