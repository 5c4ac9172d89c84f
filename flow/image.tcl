# Picture of a stage's placement; run with openroad -gui under QT_QPA_PLATFORM=offscreen

read_db $::env(MTT_IMAGE_ODB)

# cells and macros, with the signal wires where MTT_IMAGE_ROUTES is 1, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![info exists ::env(MTT_IMAGE_ROUTES)] || $::env(MTT_IMAGE_ROUTES) ne "1"} {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1600 $::env(MTT_IMAGE_PNG)
exit
