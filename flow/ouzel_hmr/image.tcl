# ouzel_hmr pictures of the placed and the routed top

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
switch -- $stage {
  place { set source 4_place.odb }
  route { set source final.odb }
  default { error "image: IMAGE_STAGE must be place or route" }
}
read_db $::env(OUT_DIR)/$source
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
# Every met5 strap of the grid is a pin of a supply port, and the viewer
# marks each pin at its centre: the markers stacked into bars down the
# middle of the die. The straps themselves stay drawn.
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -resolution 2.0 $::env(OUT_DIR)/reports/$stage.png
# a small copy for the README's opening, about 670 pixels wide
if {$stage eq "route"} {
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 5.0 $::env(OUT_DIR)/reports/route_small.png
}
