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
# Marks for the picture (flow/picture.py): each spare group's centre, the SRAM clock drivers that
# release 1.2's schedule puts one stage early (*_sram) and the SRAMs' own clock buffers
# (clktree_sram_*), in um from the die's lower left corner.
set marks [open $build/reports/${stage}_marks.txt w]
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  if {[regexp {^spare_(\d+_\d+)_} $name -> group]} {
    dict lappend groups $group [list $cx $cy]
  } elseif {[string match clktree_*_sram $name]} {
    puts $marks "sram_driver $cx $cy"
  } elseif {[string match clktree_sram_* $name]} {
    puts $marks "sram_buffer $cx $cy"
  }
}
dict for {group points} $groups {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  puts $marks "spare_group [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]"
}
close $marks

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.1 $build/reports/${stage}_full.png
exit
