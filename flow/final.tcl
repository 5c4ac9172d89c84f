# Illkirch-MTT final views: extraction, timing at both corners, netlist and DEF for the GDS

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_repair.odb

# the touch-up stage's threshold-voltage swaps
# Each must keep the cell's layout: a twin of the same width, whose wires stay as they are.
set block [ord::get_db_block]
set file [open $build/5_4_touchup.swaps]
set swaps [split [string trimright [read $file] "\n"] "\n"]
close $file
foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "final: swap $line names no cell or no master"
  }
  set old [$inst getMaster]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
      || [$old getWidth] != [$twin getWidth]} {
    error "final: $master is no twin of [$old getName] at $name"
  }
  if {![$inst swapMaster $twin]} {
    error "final: $name did not take $master"
  }
}
puts "final: [llength $swaps] swaps of the touch-up stage made"

# views
# They are written ahead of extraction, which drops the router's patches. Written after it in
# run 06, they gave about 13,300 router-check markers, 28,800 deck errors and 16 wires lost in
# the GDS, all gone once they came first.
write_db $build/6_final.odb.part
write_def $build/6_final.def
write_verilog $build/6_final.v

# parasitics
# One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $build/6_final.spef
}

# reports
report_stage 6_final
report_clock_latency -scenes ss > $reports/6_final.latency.rpt
report_clock_skew -setup -scenes ss > $reports/6_final.skew.rpt
report_clock_skew -hold -scenes ff >> $reports/6_final.skew.rpt
puts [exec cat $reports/6_final.skew.rpt]

# The database is the stage's target: it takes its name only once the SPEF and reports exist.
file rename -force $build/6_final.odb.part $build/6_final.odb
