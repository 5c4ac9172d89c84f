# Illkirch-MTT floorplan: outline, macros, taps, pins, power grid and scan flops

source flow/setup.tcl
source flow/scan.tcl

read_physical_views
read_libraries
read_verilog $build/1_synth.v
link_design mtt
set_dont_use_cells
set_wire_parasitics
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline was frozen with the RTL (core 288.36 x 144.18 um, die 297.00 x 148.50 um), so a
# netlist change after freeze cannot move it. The synthesized area is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]
set core_width 288.36
set core_height 144.18
set x0 4.32
set y0 2.16
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# scan flops
swap_scan_flops

# macros by unit
# Translation banks, slot cache and leaf table share one SRAM, so their instance names tell
# them apart. Each list is in bank order.
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "floorplan: $count $master instances matching $pattern expected, found [llength $found]: $found"
  }
  return $found
}
set leaf [macros_of fakeram_256x64 *leaf* 2]
set slot [macros_of fakeram_256x64 *slot* 4]
set tc {}
foreach name [macros_of fakeram_256x64 * 14] {
  if {$name ni $leaf && $name ni $slot} {
    lappend tc $name
  }
}
set key [macros_of fakeram_256x128 * 2]
set rob_rx [macros_of fakeregfile_32x46 *rx* 1]
set rob_tx [macros_of fakeregfile_32x46 *tx* 1]

# macro rows
# Macros sit flush with the north and south core edges. Pairs are mirrored (MY west, R0 east)
# so that their M4 pins face a shared channel, and unpaired backs abut.
set channel 10.0
set east_strip 15.0

# A macro's origin goes on the 0.432 um grid common to sites and M5 tracks, and on the M4
# pitch, so that its M4 pins sit on tracks. Returns the macro's west edge.
proc place_macro_at {name x y orientation} {
  set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Each row is listed from the east end: a macro with its orientation, or a gap in um.
# Returns the west edge of the last macro.
proc place_row {top items} {
  global x1 y0 y1
  set x $x1
  foreach {item value} $items {
    if {$item eq "gap"} {
      set x [expr {$x - $value}]
      continue
    }
    set y [expr {$top ? $y1 - [macro_height $item] : $y0}]
    set x [place_macro_at $item [expr {$x - [macro_width $item]}] $y $value]
  }
  return $x
}
set north [list gap $east_strip \
  $rob_rx MY [lindex $tc 3] R0 gap $channel [lindex $tc 2] MY [lindex $tc 1] R0 gap $channel [lindex $tc 0] MY \
  [lindex $slot 1] R0 gap $channel [lindex $slot 0] MY]
set south [list gap $east_strip \
  $rob_tx MY [lindex $tc 7] R0 gap $channel [lindex $tc 6] MY [lindex $tc 5] R0 gap $channel [lindex $tc 4] MY \
  [lindex $slot 3] R0 gap $channel [lindex $slot 2] MY]
set north_west [place_row 1 $north]
set south_west [place_row 0 $south]

# key table at the southwest end
# The key table is twice as tall as the other SRAMs. Standing in the middle of the south row it
# left only M6 for the traffic between the west and east halves, and global routing overflowed
# there. At the west end it blocks no through traffic. A column stays free west of it for the
# clock root and the ring pins' logic, and its pin channel is wider than the others because
# both macros' 267 pins leave it upward.
set west_column 10.0
set key_channel 14.0
set key_x [place_macro_at [lindex $key 0] [expr {$x0 + $west_column}] $y0 MY]
set key_east [place_macro_at [lindex $key 1] [expr {$key_x + [macro_width [lindex $key 0]] + $key_channel}] $y0 R0]
set key_east [expr {$key_east + [macro_width [lindex $key 1]]}]
set key_top [expr {$y0 + [macro_height [lindex $key 0]]}]

# The leaf table stands in the north row just east of the key table, so that no macro closes the
# band above the key table, and the AXI pins come down through the gap between it and the slot
# cache. What is left west of it is the command port's column.
set leaf_x [place_macro_at [lindex $leaf 0] [expr {$key_east + 2.0}] [expr {$y1 - [macro_height [lindex $leaf 0]]}] MY]
set leaf_east [place_macro_at [lindex $leaf 1] [expr {$leaf_x + [macro_width [lindex $leaf 0]] + $channel}] \
  [expr {$y1 - [macro_height [lindex $leaf 1]]}] R0]
set leaf_east [expr {$leaf_east + [macro_width [lindex $leaf 1]]}]
if {$north_west - $leaf_east < 20.0} {
  error "floorplan: the gap under the AXI pins is [expr {$north_west - $leaf_east}] um wide, under 20 um"
}
set axi_gap [list $leaf_east $north_west]

# channel blockages
# Each pair's pin channel takes only buffers and repair cells, so that global placement does
# not fill the mouths that the SRAM pins route through.
foreach {west east} [list [lindex $leaf 0] [lindex $leaf 1] [lindex $slot 0] [lindex $slot 1] \
    [lindex $slot 2] [lindex $slot 3] [lindex $key 0] [lindex $key 1] \
    [lindex $tc 0] [lindex $tc 1] [lindex $tc 2] [lindex $tc 3] \
    [lindex $tc 4] [lindex $tc 5] [lindex $tc 6] [lindex $tc 7]] {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
  set top [expr {min([$west_box yMax], [$east_box yMax])}]
  create_blockage -soft -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double($top) / $dbu}]]
}

# taps, with rows kept 2 um off every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# pins
# AXI on the north edge over the gap above the key table, the DMA ports on the east edge
# (receive beside the north banks, transmit beside the south ones), the command port on the
# west edge, and the ring, resets and test pins on the south edge under the ring logic.
# Each scan pair sits under its own chain's column.
set middle [expr {($y0 + $y1) / 2}]
set axi_span [expr {max([lindex $axi_gap 1] - [lindex $axi_gap 0], 90.0)}]
set axi_center [expr {([lindex $axi_gap 0] + [lindex $axi_gap 1]) / 2}]
set_io_pin_constraint -pin_names [get_ports axi_*] \
  -region top:[expr {$axi_center - $axi_span / 2}]-[expr {$axi_center + $axi_span / 2}]
set_io_pin_constraint -pin_names [get_ports rx_*] -region right:[expr {$middle + 2}]-[expr {$y1 - 2}]
set_io_pin_constraint -pin_names [get_ports tx_*] -region right:[expr {$y0 + 2}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports cmd_*] -region left:[expr {$key_top + 2}]-[expr {$y1 - 2}]
set_io_pin_constraint -pin_names [get_ports {ring_* core_rst_n ring_rst_n scan_en test_mode scan_in[8] scan_out[8]}] \
  -region bottom:[expr {$key_east + 4}]-[expr {$south_west - 4}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$x0 + 0.5}] 0] -force_to_die_boundary
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set x [expr {$x0 + ($index + 0.5) * $core_width / $scan_core_chains}]
  place_pin -pin_name scan_in\[$index\] -layer M5 -location [list [expr {$x - 1}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$index\] -layer M5 -location [list [expr {$x + 1}] 0] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# power grid
source flow/pdn.tcl

# checks and database
set failed [expr {[check_macros] + [check_supplies]}]
if {$failed} {
  write_db $build/2_floorplan.failed.odb
  error "floorplan: $failed failures"
}
save_db $build/2_floorplan.odb
