# Layout picture

source flow/settings.tcl
set def_file $build_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
set image_file $build_dir/place.png
if {[info exists ::env(PICTURE_FILE)]} {
  set image_file $::env(PICTURE_FILE)
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Render without a display
set ::env(QT_QPA_PLATFORM) offscreen

# Save about 800 pixels across
# The cells are too small to draw at this size, so their density is shown as
# a heat map under the macros, pins and blockages.
set options {}
foreach {control value} {
  Layers/* false
  Layers/M4 true
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Blockages/* true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $image_file
puts "layout_picture: wrote $image_file"

# Save the congestion estimate beside it
if {[info exists ::env(PICTURE_RUDY)]} {
  lset options end [list "Heat Maps/Estimated Congestion (RUDY)" true]
  save_image -width 800 {*}$options $::env(PICTURE_RUDY)
  puts "layout_picture: wrote $::env(PICTURE_RUDY)"
}
