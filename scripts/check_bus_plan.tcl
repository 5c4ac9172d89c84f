# Stations and layers of the routed buses against the bus plan, run with openroad -exit -no_init

set database $::env(MTT_BUILD)/5_route.odb
if {[info exists ::env(MTT_CHECK_ODB)]} {
  set database $::env(MTT_CHECK_ODB)
}
set plan doc/bus_plan.rst
if {[info exists ::env(MTT_BUS_PLAN)]} {
  set plan $::env(MTT_BUS_PLAN)
}

# Routed wires by default. MTT_BUS_WIRES=guides measures the global-route guides instead, for a
# look at the layers before detailed routing, and never stands in for the routed check.
set wire_source routed
if {[info exists ::env(MTT_BUS_WIRES)]} {
  set wire_source $::env(MTT_BUS_WIRES)
}

# limits
# A segment on M1 to M3 no longer than the access length counts as pin access and is left out
# of the layer shares. Above the bound of wire on layers outside the plan, the bus fails.
set access_length 3.0
set outside_bound 10.0

set failures 0
foreach file [list $database $plan] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
read_db $database
puts "CHECK $database against $plan, $wire_source wires"
puts [format "CHECK pin access: M1 to M3 segments up to %.1f um, bound on wire outside the plan's layers %.0f%%" \
  $access_length $outside_bound]

# plan table
# Rows of the list-table whose header has a stations column. Each station is a list of register
# or macro names in double back-quotes, stations are joined by "to", and * matches any text.
set lines [split [read [set handle [open $plan]]] "\n"]
close $handle
set rows {}
set row {}
foreach line $lines {
  if {[regexp {^   \* - ?(.*)$} $line -> text]} {
    if {[llength $row]} { lappend rows $row }
    set row [list $text]
  } elseif {[llength $row] && [regexp {^     - ?(.*)$} $line -> text]} {
    lappend row $text
  } elseif {[llength $row] && [regexp {^       +(\S.*)$} $line -> text]} {
    lset row end "[lindex $row end] $text"
  } elseif {[llength $row] && [regexp {^\S} $line]} {
    lappend rows $row
    set row {}
  }
}
if {[llength $row]} { lappend rows $row }

set header {}
set buses {}
foreach row $rows {
  if {[string equal -nocase [string trim [lindex $row 0]] bus] && [lsearch -glob $row *stations*] >= 0} {
    set header $row
    continue
  }
  if {[llength $header] && [llength $row] == [llength $header]} {
    lappend buses $row
  }
}
set bus_column [lsearch -exact $header bus]
set station_column [lsearch -glob $header *stations*]
set layer_column [lsearch -glob $header *layers*]
set bits_column [lsearch -exact $header bits]
if {![llength $buses] || $layer_column < 0 || $bits_column < 0} {
  puts "FAIL no bus table with bus, bits, stations and layers columns in $plan"
  exit 1
}

# registers and macros by name
# Register names lose their bit indices and the synthesis suffix, so that a station is named as
# in the RTL (tracker.fill, *_port.s1_va).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sequential [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]} continue
  dict set sequential $inst 1
  set name [string map {\\ {}} [$inst getName]]
  regsub {(\[[0-9]+\])*(\$.*)?$} $name {} name
  dict lappend groups $name $inst
}

proc pattern_regexp {pattern} {
  set escaped [regsub -all {[][\\.+?^$(){}|]} $pattern {\\&}]
  return "^[string map {* .*} $escaped](\\..*)?\$"
}

# A station can also be a group of input pins, such as the request pins that the bank wants
# start from.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  regsub {\[[0-9]+\]$} [$bterm getName] {} name
  dict lappend groups $name $bterm
}

proc station_members {patterns} {
  set members {}
  foreach pattern $patterns {
    set expression [pattern_regexp $pattern]
    foreach name [dict keys $::groups] {
      if {[regexp $expression $name]} {
        lappend members {*}[dict get $::groups $name]
      }
    }
  }
  return [lsort -unique $members]
}

# A flop captures on D only, so scan and enable pins never end a path. A macro captures on every
# input but its clock.
proc data_input {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getSigType] eq "SIGNAL"}]
  }
  return [expr {[[$iterm getMTerm] getName] eq "D"}]
}

proc signal_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# combinational cells that feed a station's data pins
proc fan_in_cone {members} {
  set cone [dict create]
  set queue {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![data_input $iterm]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $::sequential $inst] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return $cone
}

# One leg from a station to the next, launch by launch inside the next station's fan-in cone.
# Returns the capture pins reached, the longest launch to capture distance in um, the
# repeaters on that path and the nets of the leg.
proc trace_leg {launches captures} {
  set capture_set [dict create]
  foreach inst $captures { dict set capture_set $inst 1 }
  set cone [fan_in_cone $captures]
  set reached [dict create]
  set leg_nets [dict create]
  set longest 0.0
  set longest_repeaters 0
  foreach launch $launches {
    set parent [dict create]
    set queue {}
    if {[string match *dbBTerm* $launch]} {
      set box [$launch getBBox]
      set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$launch getNet] ne "NULL"} { lappend queue [list [$launch getNet] $launch $origin] }
    } else {
      foreach iterm [$launch getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] $launch [pin_xy $iterm]] }
      }
    }
    set hit 0
    set local_nets {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      lassign [lindex $queue $index] net from origin
      lappend local_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $capture_set $inst] && [data_input $iterm]} {
          dict set reached $iterm 1
          set hit 1
          lassign [pin_xy $iterm] x y
          set distance [expr {double(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / $::dbu}]
          if {$distance > $longest} {
            set longest $distance
            set longest_repeaters 0
            for {set step $from} {$step ne $launch} {set step [dict get $parent $step]} {
              if {[regexp {^(BUF|INV|HB)} [[$step getMaster] getName]]} { incr longest_repeaters }
            }
          }
          continue
        }
        if {![dict exists $cone $inst] || [dict exists $parent $inst]} continue
        dict set parent $inst $from
        foreach next [signal_outputs $inst] { lappend queue [list $next $inst $origin] }
      }
    }
    if {$hit} {
      foreach net $local_nets { dict set leg_nets $net 1 }
    }
  }
  return [list [dict keys $reached] $longest $longest_repeaters [dict keys $leg_nets]]
}

# wire per layer in um, with short M1 to M3 segments apart as pin access
proc add_length {lengths_name layer length} {
  upvar $lengths_name lengths
  if {[regexp {^M[123]$} $layer] && $length <= $::access_length} {
    set layer access
  }
  if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
  dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
}

proc layer_lengths {nets} {
  set lengths [dict create]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net $nets {
    if {$::wire_source eq "guides"} {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        add_length lengths [[$guide getLayer] getName] [expr {double(max([$box dx], [$box dy])) / $::dbu}]
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set segment [odb::dbWirePathShape_shape_get $shape]
        if {[$segment isVia]} continue
        add_length lengths [[$segment getTechLayer] getName] \
          [expr {double(max([$segment getDX], [$segment getDY])) / $::dbu}]
      }
    }
  }
  return $lengths
}

# layer names of a plan cell, with "M4 to M7" as a range
proc plan_layers {text} {
  set layers {}
  foreach {whole first last} [regexp -all -inline {M([0-9])(?:\s+to\s+M([0-9]))?} $text] {
    if {$last eq ""} { set last $first }
    for {set layer $first} {$layer <= $last} {incr layer} { lappend layers M$layer }
  }
  return [lsort -unique $layers]
}

# buses
foreach bus $buses {
  set name [string trim [lindex $bus $bus_column]]
  set stations {}
  foreach group [split [regsub -all {\s+to\s+} [lindex $bus $station_column] "\x01"] "\x01"] {
    set patterns {}
    foreach {whole pattern} [regexp -all -inline {``([^`]+)``} $group] { lappend patterns $pattern }
    if {[llength $patterns]} { lappend stations $patterns }
  }
  set layers [plan_layers [lindex $bus $layer_column]]
  set bits [string map {x *} [lindex $bus $bits_column]]
  set figures {}
  set problems {}
  if {[llength $stations] < 2 || ![llength $layers] || ![regexp {^[0-9 +*]+$} $bits]} {
    puts "FAIL $name: the plan gives [llength $stations] stations, layers {$layers} and bits {$bits}"
    incr failures
    continue
  }

  # stations
  set members {}
  foreach patterns $stations {
    foreach pattern $patterns {
      if {![llength [station_members [list $pattern]]]} { lappend problems "nothing matches $pattern" }
    }
    lappend members [station_members $patterns]
  }

  # Every capture pin that the plan counts must be exactly one stage after the station before,
  # so that a register added or lost on the way shows as a shortfall.
  set longest 0.0
  set repeaters 0
  set pins 0
  set bus_nets [dict create]
  set found [expr {![llength $problems]}]
  if {$found} {
    for {set leg 1} {$leg < [llength $stations]} {incr leg} {
      lassign [trace_leg [lindex $members [expr {$leg - 1}]] [lindex $members $leg]] reached distance leg_repeaters nets
      incr pins [llength $reached]
      if {$distance > $longest} {
        set longest $distance
        set repeaters $leg_repeaters
      }
      foreach net $nets { dict set bus_nets $net 1 }
    }
    if {$pins != [expr $bits]} {
      lappend problems "[expr $bits] capture bits planned a stage apart, $pins found"
    }
  }
  set figures [list "stages [expr {[llength $stations] - 1}]" "bits $pins" [format "length %.1f um" $longest] \
    "repeaters $repeaters"]

  # layers
  if {$found} {
    set lengths [layer_lengths [dict keys $bus_nets]]
    set total 0.0
    set outside 0.0
    dict for {layer length} $lengths {
      if {$layer eq "access"} continue
      set total [expr {$total + $length}]
      if {$layer ni $layers} { set outside [expr {$outside + $length}] }
    }
    if {$total == 0.0} {
      lappend problems "no $wire_source wire on [dict size $bus_nets] nets"
    } else {
      set shares {}
      foreach layer [lsort [dict keys $lengths]] {
        if {$layer eq "access"} continue
        lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
      }
      set share [expr {100.0 * $outside / $total}]
      lappend figures [format "wire %.0f um (%s)" $total [join $shares {, }]] [format "off-plan %.1f%%" $share]
      if {$share > $outside_bound} {
        lappend problems [format "%.1f%% of the wire outside %s" $share [join $layers { }]]
      }
    }
  }

  if {[llength $problems]} {
    puts "FAIL $name: [join $figures {, }]: [join $problems {; }]"
    incr failures
  } else {
    puts "PASS $name: [join $figures {, }]"
  }
}

if {$failures} {
  puts "CHECK $failures of [llength $buses] buses failed"
  exit 1
}
puts "CHECK [llength $buses] buses match the plan"
