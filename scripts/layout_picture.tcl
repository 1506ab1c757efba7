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
# List the spare clusters
# The picture is saved over the die's area alone, and each cluster's box
# goes to a list beside it, from which scripts/mark_spares.py draws the
# boxes onto the picture.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lappend options -area $area
if {[info exists ::env(PICTURE_SPARES)]} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] match cluster]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
    dict set clusters $cluster $corners
  }
  if {[dict size $clusters] == 0} {
    puts "layout_picture: no spare cells in $def_file"
    exit 1
  }
  set channel [open $::env(PICTURE_SPARES) w]
  puts $channel "# picture area and spare cluster boxes in um, written by scripts/layout_picture.tcl"
  puts $channel "area $area"
  dict for {cluster corners} $clusters {
    puts $channel "$cluster [lmap value $corners {expr {$value / double($dbu)}}]"
  }
  # list the spares that an ECO uses, by the ECO stage's report
  if {[info exists ::env(PICTURE_USED)]} {
    set report [open $::env(PICTURE_USED)]
    set used_count 0
    foreach line [split [read $report] \n] {
      if {$line eq "" || [string match #* $line]} continue
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        puts "layout_picture: used spare [lindex $line 1] is not in $def_file"
        exit 1
      }
      set box [$inst getBBox]
      puts $channel "used [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]"
      incr used_count
    }
    close $report
    puts "layout_picture: $used_count used spares listed"
  }
  close $channel
  puts "layout_picture: [dict size $clusters] spare clusters listed in $::env(PICTURE_SPARES)"
}
save_image -width 800 {*}$options $image_file
puts "layout_picture: wrote $image_file"

# Save the congestion estimate beside it
if {[info exists ::env(PICTURE_RUDY)]} {
  lset options end [list "Heat Maps/Estimated Congestion (RUDY)" true]
  save_image -width 800 {*}$options $::env(PICTURE_RUDY)
  puts "layout_picture: wrote $::env(PICTURE_RUDY)"
}
