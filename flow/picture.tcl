# Layout picture: cells, macros, pins and the M7 supply straps, with the signal wires of M4 to
# M7 once the block is routed
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
set database [dict get {4_place 4_place.odb final results/final.odb} $stage]
read_db $build/$database
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The viewer leaves out cells smaller than a few pixels, so the block is drawn at 0.1 um a pixel
# and scaled down afterwards. M4 and M5 carry the pins and the macros' obstructions, and M7 has
# the straps that stay readable at that scale.
gui::set_display_controls "*" visible false
set layers [expr {$stage eq "final" ? {M4 M5 M6 M7} : {M4 M5 M7}}]
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.1 $build/reports/${stage}_full.png
exit
