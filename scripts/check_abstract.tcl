# Abstract check
# usage: [ABSTRACT_LEF=lef] [ABSTRACT_DEF=def] openroad -exit scripts/check_abstract.tcl

source flow/settings.tcl
set lef_file $build_dir/handoff/atu.lef
if {[info exists ::env(ABSTRACT_LEF)]} {
  set lef_file $::env(ABSTRACT_LEF)
}
set def_file $build_dir/6_final.def
if {[info exists ::env(ABSTRACT_DEF)]} {
  set def_file $::env(ABSTRACT_DEF)
}
set failures 0

proc fail {message} {
  puts "check_abstract: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_abstract: ok   $message"
}

# Read the layout and the abstract
foreach file [list $lef_file $def_file] {
  if {![file exists $file]} {
    puts "check_abstract: FAIL missing $file"
    exit 1
  }
}
puts "check_abstract: $lef_file against $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_lef -library $lef_file} message]} {
  puts "check_abstract: FAIL $lef_file cannot be read: $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster atu] ne "NULL" && [[$lib findMaster atu] isBlock]} {
    set master [$lib findMaster atu]
  }
}
if {$master eq ""} {
  puts "check_abstract: FAIL $lef_file has no block atu"
  exit 1
}

proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc microns {rect} {
  join [lmap value $rect {format %.3f [expr {$value / double($::dbu)}]}]
}

# Check the outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [list [$master getWidth] [$master getHeight]]] um, layout [microns [list [$die dx] [$die dy]]] um"
} else {
  pass "size [microns [list [$master getWidth] [$master getHeight]]] um as the layout"
}

# Check the keep-out
# The keep-out follows from the settings and must equal the layout's
# placement blockage.
set keepout [lmap value [list \
  [expr {$keepout_center_x - $keepout_size / 2}] [expr {$keepout_center_y - $keepout_size / 2}] \
  [expr {$keepout_center_x + $keepout_size / 2}] [expr {$keepout_center_y + $keepout_size / 2}]] {
  expr {round($value * $dbu)}
}]
set blockages [lmap blockage [$block getBlockages] {box_rect [$blockage getBBox]}]
if {$keepout ni $blockages} {
  fail "the layout has no blockage at the keep-out [microns $keepout] um"
}

# Check the keep-out against the die
# The monitor sits on the die's vertical midline, a third of the die's height
# below its north edge. Half a database unit is allowed for rounding.
set center_x [expr {([lindex $keepout 0] + [lindex $keepout 2]) / 2.0}]
set center_y [expr {([lindex $keepout 1] + [lindex $keepout 3]) / 2.0}]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_center_y [expr {[$die yMax] - [$die dy] / 3.0}]
if {abs($center_x - $die_center_x) > 0.5 || abs($center_y - $die_center_y) > 0.5} {
  fail "keep-out centre [microns [list $center_x $center_y]] um, the die puts it at [microns [list $die_center_x $die_center_y]] um"
} else {
  pass "keep-out [microns $keepout] um, centred at [microns [list $center_x $center_y]] um on the die's midline"
}

# Check the corridor in the layout
# The corridor follows from the settings and must equal the layout's
# obstruction on each of its layers.
lassign $corridor_x corridor_west corridor_east
set corridor [list [expr {round($corridor_west * $dbu)}] [lindex $keepout 3] \
  [expr {round($corridor_east * $dbu)}] [expr {round($die_height * $dbu)}]]
set layout_obstructions [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  list [[$box getTechLayer] getName] [box_rect $box]
}]
foreach layer_name $corridor_layers {
  if {[list $layer_name $corridor] ni $layout_obstructions} {
    fail "the layout has no $layer_name obstruction at the corridor [microns $corridor] um"
  }
}

# Collect the layout's pins and supply straps
set layout_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend layout_pins [$bterm getName] [list [[$box getTechLayer] getName] [box_rect $box]]
    }
  }
}
set supply_layer [lindex $power_layers end]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend straps($net_name) [box_rect $box]
      }
    }
  }
}

# Collect the abstract's pins
set abstract_pins {}
set abstract_supplies {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [box_rect $box]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set abstract_supplies [$mterm getName] [list [$mterm getSigType] $shapes]
  } else {
    dict set abstract_pins [$mterm getName] $shapes
  }
}

# Check the signal pins
# Every pin must stand where the layout places it, on a pin layer and on the
# edge that the settings give its port.
set sides [list west $west_ports east $east_ports south $south_ports]
set pin_layers [concat $pin_horizontal_layers $pin_vertical_layers]
set pin_faults 0
foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $abstract_pins]]] {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name of the layout is missing"
    incr pin_faults
    continue
  }
  if {![dict exists $layout_pins $name]} {
    fail "pin $name is not a port of the layout"
    incr pin_faults
    continue
  }
  set shapes [dict get $abstract_pins $name]
  if {[lsort $shapes] ne [lsort [dict get $layout_pins $name]]} {
    fail "pin $name has [join $shapes {, }], the layout [join [dict get $layout_pins $name] {, }]"
    incr pin_faults
    continue
  }
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer rect
    lassign $rect x0 y0 x1 y1
    set touches [dict create west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}] \
      south [expr {$y0 == [$die yMin]}] north [expr {$y1 == [$die yMax]}]]
    if {$layer ni $pin_layers} {
      fail "pin $name is on $layer, not on one of $pin_layers"
      incr pin_faults
    } elseif {$side eq "" || ![dict get $touches $side]} {
      fail "pin $name at [microns $rect] um is not on the [expr {$side eq "" ? "expected" : $side}] edge"
      incr pin_faults
    } elseif {[overlap $rect $keepout]} {
      fail "pin $name lies in the keep-out"
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  set counts {}
  foreach {name shapes} $abstract_pins {
    foreach shape $shapes {
      dict incr counts [lindex $shape 0]
    }
  }
  pass "[dict size $abstract_pins] signal pins as placed, on their edges, by layer $counts"
}

# Check the supply pins
foreach net_name {VDD VSS} type {POWER GROUND} {
  if {![dict exists $abstract_supplies $net_name]} {
    fail "no supply pin $net_name"
    continue
  }
  lassign [dict get $abstract_supplies $net_name] found_type shapes
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set rects [lsort [lmap shape $shapes {lindex $shape 1}]]
  if {$found_type ne $type} {
    fail "$net_name is $found_type, not $type"
  } elseif {$layers ne [list $supply_layer]} {
    fail "$net_name has shapes on $layers, not on $supply_layer alone"
  } elseif {$rects ne [lsort $straps($net_name)]} {
    fail "$net_name has [llength $rects] shapes, the layout [llength $straps($net_name)] straps on $supply_layer"
  } else {
    pass "$net_name on $supply_layer, [llength $rects] straps as in the layout"
  }
}

# Collect the obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_rect $box]
}

# Check the obstruction layers
# Every routing and cut layer from M1 to the supply pins' layer is in use.
set expected {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] eq "M1"} {
    set inside 1
  }
  if {$inside} {
    lappend expected [$layer getName]
  }
  if {[$layer getName] eq $supply_layer} {
    break
  }
}
set found [lmap layer [$tech getLayers] {
  if {![dict exists $obstructions [$layer getName]]} continue
  $layer getName
}]
if {$found ne $expected} {
  fail "obstructions on $found, expected $expected"
} else {
  pass "obstructions on $found"
}

# Check the cover of each layer
# The obstructions of a layer must not overlap one another, the keep-out or a
# pin on that layer, and must cover the die but for the keep-out, the
# corridor on its layers and a spacing around each pin.
set pin_shapes {}
dict for {name shapes} $abstract_pins {
  foreach shape $shapes {
    dict lappend pin_shapes {*}$shape
  }
}
dict for {name entry} $abstract_supplies {
  foreach shape [lindex $entry 1] {
    dict lappend pin_shapes {*}$shape
  }
}
set lowest_cover 2.0
set lowest_layer ""
lassign [box_rect $die] die_x0 die_y0 die_x1 die_y1
set keepout_area [expr {double([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
set open_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0) - $keepout_area}]
set corridor_area [expr {double([lindex $corridor 2] - [lindex $corridor 0]) * ([lindex $corridor 3] - [lindex $corridor 1])}]
dict for {layer_name rects} $obstructions {
  set faults {}
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set pins [expr {[dict exists $pin_shapes $layer_name] ? [dict get $pin_shapes $layer_name] : {}}]
  set area 0.0
  set sorted [lsort -integer -index 0 $rects]
  set count [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set rect [lindex $sorted $i]
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend faults "[microns $rect] leaves the die"
    }
    if {[overlap $rect $keepout]} {
      lappend faults "[microns $rect] covers the keep-out"
    }
    for {set j [expr {$i + 1}]} {$j < $count && [lindex $sorted $j 0] < $x1} {incr j} {
      if {[overlap $rect [lindex $sorted $j]]} {
        lappend faults "[microns $rect] overlaps [microns [lindex $sorted $j]]"
      }
    }
  }
  set pin_area 0.0
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set x0 [expr {max($die_x0, $x0 - $spacing)}]
    set y0 [expr {max($die_y0, $y0 - $spacing)}]
    set x1 [expr {min($die_x1, $x1 + $spacing)}]
    set y1 [expr {min($die_y1, $y1 + $spacing)}]
    set pin_area [expr {$pin_area + double($x1 - $x0) * ($y1 - $y0)}]
    foreach rect $rects {
      if {[overlap $rect $pin]} {
        lappend faults "[microns $rect] covers a pin at [microns $pin]"
      }
    }
  }
  set layer_open_area [expr {$layer_name in $corridor_layers ? $open_area - $corridor_area : $open_area}]
  set cover [expr {$area / ($layer_open_area - $pin_area)}]
  if {$cover < $lowest_cover} {
    set lowest_cover $cover
    set lowest_layer $layer_name
  }
  if {$cover < 0.999} {
    lappend faults [format "covers %.2f%% of the die outside the keep-out, the corridor and the pins" [expr {100 * $cover}]]
  }
  if {[llength $faults] > 0} {
    fail "$layer_name: [llength $faults] faults, first [lindex $faults 0]"
  }
}
if {$failures == 0} {
  pass "every layer covers the die but the keep-out [microns $keepout] um, the corridor on $corridor_layers and its pins"
  pass [format "lowest cover %.3f%% of the open area, on %s" [expr {100 * $lowest_cover}] $lowest_layer]
}

# Check the corridor in the abstract
# No obstruction or pin may cover the corridor on its layers, and every other
# layer must stay blocked there but for a spacing around its pins.
set corridor_faults 0
foreach layer_name $corridor_layers {
  set shapes {}
  if {[dict exists $obstructions $layer_name]} {
    lappend shapes {*}[dict get $obstructions $layer_name]
  }
  if {[dict exists $pin_shapes $layer_name]} {
    lappend shapes {*}[dict get $pin_shapes $layer_name]
  }
  set covering [lmap rect $shapes {
    if {![overlap $rect $corridor]} continue
    set rect
  }]
  if {[llength $covering] > 0} {
    fail "the corridor [microns $corridor] um is covered on $layer_name by [llength $covering] shapes, first [microns [lindex $covering 0]]"
    incr corridor_faults
  }
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

dict for {layer_name rects} $obstructions {
  if {$layer_name in $corridor_layers} continue
  set spacing [[$tech findLayer $layer_name] getSpacing]
  set area 0.0
  foreach rect $rects {
    set area [expr {$area + [overlap_area $rect $corridor]}]
  }
  set pin_area 0.0
  if {[dict exists $pin_shapes $layer_name]} {
    foreach pin [dict get $pin_shapes $layer_name] {
      lassign $pin x0 y0 x1 y1
      set hole [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      set pin_area [expr {$pin_area + [overlap_area $hole $corridor]}]
    }
  }
  if {$area < 0.999 * ($corridor_area - $pin_area)} {
    fail [format "%s blocks %.2f%% of the corridor, where the block's wires cross it" $layer_name \
      [expr {100 * $area / $corridor_area}]]
    incr corridor_faults
  }
}

# Count the tracks of each corridor layer
# A track counts when its wire keeps the layer's spacing to a wide shape from
# both corridor edges, because the obstructions beside the corridor are wide
# and the kit spaces wires from obstructions by its full spacing table.
set minimum_tracks 16
set track_counts {}
lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
foreach layer_name $corridor_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    fail "$layer_name has no north-south track grid in $def_file"
    incr corridor_faults
    continue
  }
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set wide_spacing [$layer getSpacing [$die dx] [expr {$corridor_y1 - $corridor_y0}]]
  set clearance [expr {[$layer getWidth] / 2 + $wide_spacing}]
  set count 0
  foreach track $tracks {
    if {$track - $clearance >= $corridor_x0 && $track + $clearance <= $corridor_x1} {
      incr count
    }
  }
  lappend track_counts "$count of [microns [list $pitch]] um on $layer_name"
  if {$count < $minimum_tracks} {
    fail "the corridor holds $count $layer_name tracks of [microns [list $pitch]] um, fewer than $minimum_tracks"
    incr corridor_faults
  }
}
if {$corridor_faults == 0} {
  pass "corridor [microns $corridor] um open on $corridor_layers and blocked on the other layers"
  pass "corridor tracks clear of its edges: [join $track_counts {, }]"
}

if {$failures > 0} {
  puts "FAIL: $failures faults in $lef_file"
  exit 1
}
puts PASS
