# Layout picture of the ECO top with its added cells highlighted
read_db $::env(IMAGE_ODB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

set block [ord::get_db_block]
set stream [open $::env(IMAGE_CHANGES)]
set xs {}
set ys {}
foreach line [split [read $stream] \n] {
  if { [lindex $line 0] ne "added" } {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
close $stream

# Whole die, then the area of the added cells with a 5 um margin
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 \
  $::env(IMAGE_PNG)
set margin 5.0
set area [list [expr { max(0.0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin) }] \
  [expr { max(0.0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin) }] \
  [expr { min([ord::dbu_to_microns [$die xMax]], [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin) }] \
  [expr { min([ord::dbu_to_microns [$die yMax]], [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin) }]]
save_image -area $area -width 1600 $::env(IMAGE_ZOOM_PNG)
exit
