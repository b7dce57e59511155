source flow/$::env(DESIGN)/setup.tcl

# LAYOUT PICTURE

# The placement as the reader needs it: the supply grid, routing and filler hidden, each unit's flops
# in a colour of their own, the macros with their names. Colours are the viewer's highlight groups:
# 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 orange, 7 blue. The viewer runs
# offscreen (QT_QPA_PLATFORM=offscreen), started from this batch session by gui::show.
read_lef $tech_lef
read_lef $cell_lef
read_db $build_dir/$::env(STAGE).odb

proc draw_layout_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach {group patterns} $::image_units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
  gui::clear_selections
  gui::fit
  save_image -width 1600 $::build_dir/$::env(STAGE).png
}
gui::show draw_layout_picture false
