# Floorplan and scan check

set settings_file flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
source $settings_file
set def_file $build_dir/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set chain_file $build_dir/scan_chains.txt
set area_file $build_dir/2_floorplan_area.txt
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Read the placed layout
foreach file [list $def_file $chain_file $area_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL missing $file"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]

# Apply a kept fault
if {[info exists ::env(CHECK_INJECT)]} {
  source $::env(CHECK_INJECT)
}

# Check the die, the core and the aspect
set die [$block getDieArea]
set core [$block getCoreArea]
set die_measured [lmap value [list [$die xMin] [$die yMin] [$die dx] [$die dy]] {expr {$value / $dbu}}]
set core_measured [lmap value [list [$core xMin] [$core yMin] [$core dx] [$core dy]] {expr {$value / $dbu}}]
proc same_figures {measured expected} {
  foreach value $measured setting $expected {
    if {abs($value - $setting) > 0.001} {
      return 0
    }
  }
  return 1
}
if {![same_figures $die_measured [list 0 0 $die_width $die_height]]} {
  fail [format "die %.3f x %.3f um at (%.3f, %.3f), settings give %.3f x %.3f um at the origin" \
    {*}[lrange $die_measured 2 3] {*}[lrange $die_measured 0 1] $die_width $die_height]
} else {
  pass [format "die %.3f x %.3f um as set" $die_width $die_height]
}
if {![same_figures $core_measured [list $core_x $core_y $core_width $core_height]]} {
  fail [format "core %.3f x %.3f um at (%.3f, %.3f), settings give %.3f x %.3f um at (%.3f, %.3f)" \
    {*}[lrange $core_measured 2 3] {*}[lrange $core_measured 0 1] $core_width $core_height $core_x $core_y]
} elseif {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  fail "core reaches past the die"
} else {
  pass [format "core %.3f x %.3f um at (%.3f, %.3f) as set" $core_width $core_height $core_x $core_y]
}
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 1.6) > 0.02 || abs($die_width / $die_height - 1.6) > 0.02} {
  fail [format "aspect %.4f (settings %.4f), needs 1.6 +- 0.02" $aspect [expr {$die_width / $die_height}]]
} else {
  pass [format "aspect %.4f" $aspect]
}

# Check the height that a full north strip leaves the keep-out
# With four banks the north strip has no gap, so the keep-out, a third of the
# die height down from the north edge, must lie wholly south of it.
if {$banks >= 4} {
  set strip_height [expr {2 * [[[ord::get_db] findMaster $way_master] getHeight] / $dbu + $bank_row_gap}]
  set die_floor [expr {3 * ($core_y + $strip_height + $keepout_size / 2)}]
  if {$die_height < $die_floor} {
    fail [format "die %.3f um high, under the %.2f um that keeps the keep-out south of the north strip" $die_height $die_floor]
  } else {
    pass [format "die %.3f um high, at least %.2f um for the keep-out south of the north strip" $die_height $die_floor]
  }
}

# Check the rows inside the core
set outside_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside_rows [$row getName]
  }
}
if {[llength $outside_rows] > 0} {
  fail "[llength $outside_rows] rows reach past the core, such as [lindex $outside_rows 0]"
} else {
  pass "[llength [$block getRows]] rows inside the core"
}

# Check the starting utilization
set area_channel [open $area_file]
set synthesized [dict create {*}[read $area_channel]]
close $area_channel
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100 * ([dict get $synthesized synth_cell_area_um2] + $macro_area) / ([$core dx] * [$core dy] / $dbu / $dbu)}]
if {$utilization > 63} {
  fail [format "starting utilization %.2f%%, needs at most 63" $utilization]
} else {
  pass [format "starting utilization %.2f%%" $utilization]
}

# Check the keep-out on every layer
# The keep-out is centred on the die's vertical midline, a third of the way
# down from its north edge.
set half [expr {$keepout_size / 2}]
set die_centre_x [expr {([$die xMin] + [$die dx] / 2.0) / $dbu}]
set die_centre_y [expr {([$die yMax] - [$die dy] / 3.0) / $dbu}]
if {abs($keepout_center_x - $die_centre_x) > 0.001 || abs($keepout_center_y - $die_centre_y) > 0.001} {
  fail [format "keep-out centre (%.3f, %.3f) in settings, the die gives (%.3f, %.3f)" \
    $keepout_center_x $keepout_center_y $die_centre_x $die_centre_y]
}
set expected [lmap value [list \
  [expr {$die_centre_x - $half}] [expr {$die_centre_y - $half}] \
  [expr {$die_centre_x + $half}] [expr {$die_centre_y + $half}]] {
  expr {round($value * $dbu)}
}]
proc same_box {box expected} {
  return [expr {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $expected}]
}
proc overlaps {box expected} {
  lassign $expected x_low y_low x_high y_high
  return [expr {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high}]
}
set placement_found 0
foreach blockage [$block getBlockages] {
  if {[same_box [$blockage getBBox] $expected]} {
    set placement_found 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[same_box [$obstruction getBBox] $expected]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
if {!$placement_found} {
  fail "no placement blockage at the keep-out"
} elseif {[llength $open_layers] > 0} {
  fail "keep-out open on [join $open_layers { }]"
} else {
  pass "keep-out blocks placement and [llength $blocked_layers] layers"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $expected]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $expected]} {
        lappend intruders "[$net getName] grid"
      }
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] objects inside the keep-out, such as [lindex $intruders 0]"
} else {
  pass "keep-out empty"
}

# Check the corridor to the north edge
# The corridor rises from the keep-out's top edge to the die's north edge.
# Obstructions on each corridor layer must cover it, and no grid shape or pin
# on those layers may reach into it.
lassign $corridor_x corridor_west corridor_east
set corridor [list [expr {round($corridor_west * $dbu)}] [lindex $expected 3] \
  [expr {round($corridor_east * $dbu)}] [$die yMax]]
proc covers {boxes area} {
  lassign $area x_low y_low x_high y_high
  set edges [list $x_low $x_high]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $x_low && $x < $x_high} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
      list [lindex $box 1] [lindex $box 3]
    }]]
    set reach $y_low
    foreach span $spans {
      if {[lindex $span 0] > $reach} break
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $y_high} {
      return 0
    }
  }
  return 1
}
if {[llength $corridor_layers] == 0 || [lindex $corridor 0] >= [lindex $corridor 2] || [lindex $corridor 1] >= [lindex $corridor 3]} {
  fail "corridor on '$corridor_layers' at x '$corridor_x' is empty"
}
foreach layer_name $corridor_layers {
  if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} {
    fail "corridor layer $layer_name is not in the technology"
    continue
  }
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![covers $boxes $corridor]} {
    fail "obstructions on $layer_name leave part of the corridor open"
  }
}
set corridor_intruders {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer_name $layers {
        if {$layer_name in $corridor_layers && [overlaps $box $corridor]} {
          lappend corridor_intruders "[$net getName] grid on $layer_name at [format {(%.3f, %.3f)} \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in $corridor_layers && [overlaps $box $corridor]} {
        lappend corridor_intruders "pin [$bterm getName] on $layer_name"
      }
    }
  }
}
if {[llength $corridor_intruders] > 0} {
  foreach intruder [lrange $corridor_intruders 0 9] {
    puts "check_floorplan: in the corridor $intruder"
  }
  fail "[llength $corridor_intruders] grid shapes or pins in the corridor"
} else {
  pass [format "corridor %.3f to %.3f um up from %.3f um blocked and clear on %s" \
    $corridor_west $corridor_east [expr {[lindex $corridor 1] / $dbu}] [join $corridor_layers { }]]
}

# Check every pin on its side
proc port_side {name} {
  foreach side {west east south} {
    foreach pattern [set ::${side}_ports] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}
set misplaced {}
set port_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side [port_side $name]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin]}] }
    east { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
  if {[regexp {^rq([0-3])_} $name match port]} {
    lappend port_rows [list $port [$box yMin]]
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their side, such as [lindex $misplaced 0]"
} else {
  pass "every pin on its side"
}
foreach port {0 1 2} {
  set lower [lmap row $port_rows {expr {[lindex $row 0] == $port ? [lindex $row 1] : [continue]}}]
  set upper [lmap row $port_rows {expr {[lindex $row 0] == $port + 1 ? [lindex $row 1] : [continue]}}]
  if {[tcl::mathfunc::min {*}$lower] <= [tcl::mathfunc::max {*}$upper]} {
    fail "rq$port pins are not all north of rq[expr {$port + 1}]"
  }
}

# Check the macro strips
# Each strip holds two rows of facing pairs, one channel a pair, with equal
# channels. The outer row leaves less than a cell row to the core edge and
# the inner row stands bank_row_gap off it. The southern row of a strip is
# flipped north to south (R180 west, MX east of a pair), the northern row
# keeps MY and R0, and both walk cache pairs keep MY and R0. The only other
# gap allowed in a row is the one around the keep-out, which must clear it on
# both sides.
set keepout_west [expr {[lindex $expected 0] / $dbu}]
set keepout_east [expr {[lindex $expected 2] / $dbu}]
set keepout_low [expr {[lindex $expected 1] / $dbu}]
set keepout_high [expr {[lindex $expected 3] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set orientations {
  north_outer {MY R0} north_inner {R180 MX} north_cache {MY R0}
  south_outer {R180 MX} south_inner {MY R0} south_cache {MY R0}
}
set cache_extra [expr {[info exists cache_channel_extra] ? $cache_channel_extra : 0.0}]
set context_inset [expr {[info exists context_table_inset] ? $context_table_inset : 0.0}]
set strip_macros {north {} south {}}
set context_boxes {}
set outside_core {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set x_low [expr {[$box xMin] / $dbu}]
  set x_high [expr {[$box xMax] / $dbu}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside_core $name
  }
  if {[$box yMax] / $dbu > $keepout_low && [$box yMin] / $dbu < $keepout_high} {
    set distance [expr {max($keepout_west - $x_high, $x_low - $keepout_east)}]
    if {$distance < $keepout_clearance - 0.001} {
      fail [format "%s stands %.3f um from the keep-out, needs %.1f" $name $distance $keepout_clearance]
    }
  }
  if {[string match $context_table_pattern $name]} {
    lappend context_boxes [list $name $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set north [expr {[$box yMin] > $core_middle}]
  set strip [expr {$north ? "north" : "south"}]
  set bank -1
  foreach candidate [concat $north_banks $south_banks] {
    if {[string match [format $bank_macro_pattern $candidate] $name]} {
      set bank $candidate
    }
  }
  if {$bank >= 0 && ($bank in $north_banks) != $north} {
    fail "$name of bank $bank is in the wrong strip"
  }
  set kind [expr {$master eq $walk_cache_master ? "cache" : "bank"}]
  dict lappend strip_macros $strip [list $kind $name $orient [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
if {[llength $outside_core] > 0} {
  fail "[llength $outside_core] macros reach past the core, such as [lindex $outside_core 0]"
} else {
  pass "every macro inside the core"
}

# Find the two bank rows of each strip
set row_bounds {}
foreach strip {north south} {
  set bottoms [lsort -integer -unique [lmap macro [dict get $strip_macros $strip] {
    expr {[lindex $macro 0] eq "bank" ? [lindex $macro 5] : [continue]}
  }]]
  if {[llength $bottoms] != 2} {
    fail "$strip strip has bank rows at [llength $bottoms] heights, expected 2"
    continue
  }
  set outer_bottom [expr {$strip eq "north" ? [lindex $bottoms 1] : [lindex $bottoms 0]}]
  set inner_bottom [expr {$strip eq "north" ? [lindex $bottoms 0] : [lindex $bottoms 1]}]
  foreach macro [dict get $strip_macros $strip] {
    if {[lindex $macro 0] ne "bank"} continue
    dict set row_bounds ${strip}_[expr {[lindex $macro 5] == $outer_bottom ? "outer" : "inner"}] \
      [lrange $macro 5 6]
  }
  lassign [dict get $row_bounds ${strip}_outer] outer_low outer_high
  lassign [dict get $row_bounds ${strip}_inner] inner_low inner_high
  set edge_gap [expr {($strip eq "north" ? [$core yMax] - $outer_high : $outer_low - [$core yMin]) / $dbu}]
  set row_gap [expr {($strip eq "north" ? $outer_low - $inner_high : $inner_low - $outer_high) / $dbu}]
  if {$edge_gap < 0 || $edge_gap >= $row_height} {
    fail [format "%s outer row stands %.3f um from the core edge, needs under one cell row" $strip $edge_gap]
  }
  if {abs($row_gap - $bank_row_gap) > 0.001} {
    fail [format "%s rows stand %.3f um apart, bank_row_gap is %.3f um" $strip $row_gap $bank_row_gap]
  } else {
    pass [format "%s rows %.3f um apart, outer row %.3f um from the core edge" $strip $row_gap $edge_gap]
  }
}

# Check the orientations and channels of each row
set pair_count [expr {2 * [llength $north_banks] + 1}]
foreach strip {north south} {
  if {![dict exists $row_bounds ${strip}_outer]} continue
  set rows {}
  foreach macro [dict get $strip_macros $strip] {
    lassign $macro kind name orient x_low x_high y_low y_high
    if {$kind eq "cache"} {
      set level ${strip}_cache
      set edge_gap [expr {($strip eq "north" ? [$core yMax] - $y_high : $y_low - [$core yMin]) / $dbu}]
      if {$edge_gap < 0 || $edge_gap >= $row_height} {
        fail [format "%s stands %.3f um from the core edge, needs under one cell row" $name $edge_gap]
      }
    } else {
      set level ${strip}_[expr {$y_low == [lindex [dict get $row_bounds ${strip}_outer] 0] ? "outer" : "inner"}]
    }
    set column [lsearch -exact [dict get $orientations $level] $orient]
    if {$column < 0} {
      fail "$name is $orient in the $level row, expected [join [dict get $orientations $level] { or }]"
      continue
    }
    if {$kind eq "cache" && $column == 1 && $x_high != [$core xMax]} {
      fail "$name does not end the $strip strip at the east edge of the core"
    }
    dict lappend rows $level [list $x_low $x_high $column $name $kind]
  }
  foreach level [list ${strip}_inner ${strip}_outer] {
    if {![dict exists $rows $level]} continue
    set macros [lsort -integer -index 0 [concat [dict get $rows $level] \
      [expr {[dict exists $rows ${strip}_cache] ? [dict get $rows ${strip}_cache] : {}}]]]
    set channels {}
    set west_channels {}
    set cache_channels {}
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
      set left_edge [expr {[lindex $left 1] / $dbu}]
      set right_edge [expr {[lindex $right 0] / $dbu}]
      set gap [expr {$right_edge - $left_edge}]
      set facing [expr {[lindex $left 2] == 0 && [lindex $right 2] == 1}]
      set backs [expr {[lindex $left 2] == 1 && [lindex $right 2] == 0}]
      if {$gap == 0 && $backs} {
        continue
      } elseif {$gap > 1 && $facing && [lindex $left 4] eq "cache" && [lindex $right 4] eq "cache"} {
        lappend cache_channels $gap
      } elseif {$gap > 1 && $facing && $right_edge <= $keepout_west + 0.001} {
        lappend west_channels $gap
      } elseif {$gap > 1 && $facing} {
        lappend channels $gap
      } elseif {$gap > 1 && $backs && $left_edge <= $keepout_west - $keepout_clearance + 0.001 \
          && $right_edge >= $keepout_east + $keepout_clearance - 0.001} {
        pass [format "%s: gap of %.3f um around the keep-out" $level $gap]
      } else {
        fail [format "%s and %s in %s are %.3f um apart, not a channel or back to back" \
          [lindex $left 3] [lindex $right 3] $level $gap]
      }
    }
    # Channels west of the keep-out may be wider where a pair starts at it.
    if {$channels eq {}} {
      set channels $west_channels
      set west_channels {}
    }
    set widths [concat $channels $west_channels]
    if {[llength $widths] + [llength $cache_channels] != $pair_count || [llength $cache_channels] != 1} {
      fail "$level has [llength $widths] bank and [llength $cache_channels] walk cache channels, expected [expr {$pair_count - 1}] and 1"
    } elseif {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] > $site} {
      fail "$level channels differ by more than a site: $channels"
    } elseif {$west_channels ne {} && [tcl::mathfunc::max {*}$west_channels] - [tcl::mathfunc::min {*}$west_channels] > $site} {
      fail "$level channels west of the keep-out differ by more than a site: $west_channels"
    } elseif {[tcl::mathfunc::min {*}$widths] < $min_channel_width} {
      fail [format "%s channels of %.3f um, needs %.1f" $level [tcl::mathfunc::min {*}$widths] $min_channel_width]
    } elseif {abs([lindex $cache_channels 0] - [lindex $channels 0] - $cache_extra) > $site} {
      fail [format "%s walk cache channel %.3f um, expected %.3f" $level [lindex $cache_channels 0] \
        [expr {[lindex $channels 0] + $cache_extra}]]
    } else {
      set west_text [expr {$west_channels eq {} ? "" : [format ", %d of %.3f um west of the keep-out" \
        [llength $west_channels] [lindex $west_channels 0]]}]
      pass [format "%s: %d channels of %.3f um%s, walk cache channel %.3f um, %s" $level [llength $channels] \
        [lindex $channels 0] $west_text [lindex $cache_channels 0] [join [dict get $orientations $level] /]]
    }
  }
}
set north_columns [lsort -integer [lmap macro [dict get $strip_macros north] {lindex $macro 3}]]
set south_columns [lsort -integer [lmap macro [dict get $strip_macros south] {lindex $macro 3}]]
if {$north_columns ne $south_columns} {
  fail "the south strip does not repeat the north strip's columns"
} else {
  pass "the south strip repeats the north strip's columns"
}

# Check the context table in the middle band
if {[llength $context_boxes] != 1} {
  fail "[llength $context_boxes] context table macros, expected 1"
} elseif {[dict exists $row_bounds north_inner] && [dict exists $row_bounds south_inner]} {
  lassign [lindex $context_boxes 0] name orient x_low y_low x_high y_high
  set east_gap [expr {([$core xMax] - $x_high) / $dbu}]
  if {$orient ne "R0" || abs($east_gap - $context_inset) > 0.001} {
    fail [format "context table %s %.3f um from the east core edge, expected R0 and %.3f um" $orient $east_gap $context_inset]
  } elseif {$y_low < [lindex [dict get $row_bounds south_inner] 1] || $y_high > [lindex [dict get $row_bounds north_inner] 0]} {
    fail "context table is not in the middle band"
  } else {
    pass [format "context table R0 in the middle band, %.3f um from the east core edge" $east_gap]
  }
}

# Check the scan chains
set chains {}
set chain_channel [open $chain_file]
while {[gets $chain_channel line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_channel
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
# The spare flops are scan flops that stay outside the chains.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $spare_prefix* $name]} {
    dict set spare_flops $name 1
  } else {
    dict set scan_flops $name 0
  }
}
set strangers 0
foreach name [concat {*}[dict values $chains]] {
  if {[dict exists $spare_flops $name]} {
    fail "spare flop $name is in a chain"
  } elseif {![dict exists $scan_flops $name]} {
    incr strangers
  } else {
    dict incr scan_flops $name
  }
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      fail "synchronizer stage $name is in a chain"
    }
  }
}
set unchained [llength [lmap {name count} $scan_flops {expr {$count == 1 ? [continue] : $name}}]]
if {[dict size $chains] != $scan_chain_count || [llength $lengths] == 0} {
  fail "[dict size $chains] chains, expected $scan_chain_count"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
} elseif {$strangers > 0 || $unchained > 0} {
  fail "$strangers chain entries are no scan flop, $unchained scan flops are in no chain or in two"
} else {
  pass "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $spare_flops] spare flops outside them"
}

# Check the spare clusters
# A cluster is the spares that share the name part after the prefix, and
# stands at the mean of its cells' centres. Each must hold the whole mix,
# and none of its cells may stand in a macro halo, the keep-out, the ring
# around it or the corridor.
set spare_kinds [list tie_high tie_low {*}[lmap {kind master pins} $spare_cells {set kind}]]
set clusters {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $spare_prefix* $name]} continue
  if {![regexp "^${spare_prefix}(\[a-z\]+\[0-9\]+)_(.+)\$" $name -> cluster kind]} {
    fail "spare $name is named by no cluster"
    continue
  }
  dict lappend clusters $cluster [list $kind $inst]
}
set spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_blocked [list "halo of [$inst getName]" \
      [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
  }
}
lassign $expected keepout_x_low keepout_y_low keepout_x_high keepout_y_high
set ring [expr {round($keepout_ring * $dbu)}]
lappend spare_blocked [list keep-out {*}$expected] \
  [list "keep-out ring" [expr {$keepout_x_low - $ring}] [expr {$keepout_y_low - $ring}] $keepout_x_low $keepout_y_high] \
  [list "keep-out ring" $keepout_x_low [expr {$keepout_y_low - $ring}] $keepout_x_high $keepout_y_low] \
  [list "keep-out ring" $keepout_x_high [expr {$keepout_y_low - $ring}] [expr {$keepout_x_high + $ring}] $keepout_y_high] \
  [list corridor {*}$corridor]
set centres {}
set misplaced_spares {}
set incomplete {}
dict for {cluster members} $clusters {
  set kinds [lsort [lmap member $members {lindex $member 0}]]
  if {$kinds ne [lsort $spare_kinds]} {
    lappend incomplete $cluster
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    foreach area $spare_blocked {
      lassign $area what x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend misplaced_spares "[[lindex $member 1] getName] in the $what"
      }
    }
  }
  dict set centres $cluster [list [expr {$x_sum / [llength $members] / $dbu}] [expr {$y_sum / [llength $members] / $dbu}]]
}
set spare_count [llength [concat {*}[dict values $clusters]]]
if {[dict size $clusters] == 0} {
  fail "no spare cells named $spare_prefix*"
} elseif {[llength $incomplete] > 0} {
  fail "[llength $incomplete] spare clusters lack part of the mix, such as [lindex $incomplete 0]"
} elseif {[llength $misplaced_spares] > 0} {
  fail "[llength $misplaced_spares] spares in a blocked area, such as [lindex $misplaced_spares 0]"
} else {
  pass "[dict size $clusters] spare clusters of [llength $spare_kinds] cells, $spare_count spares, none in a halo, the keep-out, its ring or the corridor"
}

# Check that each channel between macro columns holds a cluster
# The macros of each strip merge into columns where they touch, and each
# gap between two columns, from the core edge to the band, is a channel.
set empty_channels {}
set channel_count 0
foreach strip {north south} {
  set boxes [lsort -integer -index 0 [lmap macro [dict get $strip_macros $strip] {lrange $macro 3 6}]]
  set columns {}
  foreach box $boxes {
    lassign $box x_low x_high y_low y_high
    if {[llength $columns] > 0 && $x_low <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x_high)}]
      lset columns end 2 [expr {min([lindex $columns end 2], $y_low)}]
      lset columns end 3 [expr {max([lindex $columns end 3], $y_high)}]
    } else {
      lappend columns $box
    }
  }
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    incr channel_count
    set x_low [expr {[lindex $west 1] / $dbu}]
    set x_high [expr {[lindex $east 0] / $dbu}]
    set y_low [expr {max([lindex $west 2], [lindex $east 2]) / $dbu}]
    set y_high [expr {min([lindex $west 3], [lindex $east 3]) / $dbu}]
    set held 0
    dict for {cluster centre} $centres {
      lassign $centre x y
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        incr held
      }
    }
    if {$held == 0} {
      lappend empty_channels [format "%s channel %.3f to %.3f um" $strip $x_low $x_high]
    }
  }
}
if {[llength $empty_channels] > 0} {
  fail "[llength $empty_channels] of $channel_count channels hold no spare cluster, such as the [lindex $empty_channels 0]"
} else {
  pass "each of the $channel_count channels holds a spare cluster"
}

# Measure the largest distance from a row to a cluster
# Each row is sampled along its middle every micron and at its ends, and
# the straight distance to the nearest cluster centre is taken.
set centre_list [concat {*}[dict values $centres]]
set worst 0.0
set worst_point {}
if {[llength $centre_list] > 0} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_low [expr {[$box xMin] / $dbu}]
    set x_high [expr {[$box xMax] / $dbu}]
    set samples [expr {int(ceil($x_high - $x_low))}]
    for {set sample 0} {$sample <= $samples} {incr sample} {
      set x [expr {min($x_low + $sample, $x_high)}]
      set nearest Inf
      foreach {centre_x centre_y} $centre_list {
        set squared [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$squared < $nearest} {
          set nearest $squared
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  set worst [expr {sqrt($worst)}]
  set distance_text [format "largest distance from a row to a spare cluster %.1f um, at (%.1f, %.1f) um" \
    $worst {*}$worst_point]
  if {$worst > $spare_distance_limit} {
    fail [format "%s, over the %.1f um bound" $distance_text $spare_distance_limit]
  } else {
    pass [format "%s, bound %.1f um" $distance_text $spare_distance_limit]
  }
}

# Check the routing layers
if {[lindex $signal_layers 1] ne "M7" || [lsearch {M1 M2 M3 M4 M5 M6 M7} [lindex $signal_layers 0]] < 0} {
  fail "signal layers $signal_layers, expected up to M7"
} elseif {$power_layers ne {M8 M9}} {
  fail "power layers $power_layers, expected M8 M9"
} else {
  pass "signals on [join $signal_layers -], power straps on [join $power_layers { }]"
}

# Check the grid shapes by layer
# Outside the mesh, the grid may hold the rails, the M7 rail straps, the M7
# straps over the SRAMs and the short landing pads of the via stacks.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
# A strap over a column of SRAMs may run across the gaps between them and
# past their ends to the nearest M8 strap (2 um wide), so the SRAMs under it,
# each widened by 2.5 um, must cover its whole length.
proc over_macros {box} {
  set margin [expr {round(2.5 * $::dbu)}]
  set spans {}
  foreach macro $::macro_boxes {
    if {[$box xMin] < [$macro xMin] - $margin || [$box xMax] > [$macro xMax] + $margin} continue
    lappend spans [list [expr {[$macro yMin] - $margin}] [expr {[$macro yMax] + $margin}]]
  }
  set reach [$box yMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} break
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  return [expr {$reach >= [$box yMax]}]
}
set pad_limit [expr {round(1.0 * $dbu)}]
set rail_strap_width [expr {round([lindex $m7_strap 0] * $dbu)}]
set strays {}
set counts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr counts $layer
      set short [expr {min([$box getDX], [$box getDY])}]
      set long [expr {max([$box getDX], [$box getDY])}]
      if {$layer in {M1 M2 M8 M9}} continue
      if {$long <= $pad_limit} continue
      if {$layer eq "M7" && ($short <= $rail_strap_width || [over_macros $box])} continue
      lappend strays "$net_name $layer [format {%.3f x %.3f um at (%.3f, %.3f)} \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]"
    }
  }
}
if {[llength $strays] > 0} {
  foreach stray $strays {
    puts "check_floorplan: stray $stray"
  }
  fail "[llength $strays] grid shapes on signal layers beyond the rails, the M7 straps and stack pads"
} else {
  pass "grid shapes by layer $counts, none on M3 to M6 longer than 1 um"
}

# Check the mesh's clearance to the outline and the keep-out
# M8 and M9 shapes of 1 um width and more need 1 um to a parallel wide shape,
# so the mesh keeps that much from the outline, where a neighbour or the
# chip's grid may run, and from the keep-out, which the monitor fills.
set clearance [expr {round($mesh_clearance * $dbu)}]
lassign $expected keepout_x_low keepout_y_low keepout_x_high keepout_y_high
set crowding {}
set closest {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set on_mesh 0
      foreach layer_name $layers {
        if {$layer_name in $power_layers} {
          set on_mesh 1
        }
      }
      if {!$on_mesh} continue
      set to_outline [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], \
        [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
      set to_keepout [expr {max($keepout_x_low - [$box xMax], [$box xMin] - $keepout_x_high, \
        $keepout_y_low - [$box yMax], [$box yMin] - $keepout_y_high)}]
      foreach {what distance} [list outline $to_outline keep-out $to_keepout] {
        if {![dict exists $closest $what] || $distance < [dict get $closest $what]} {
          dict set closest $what $distance
        }
        if {$distance < $clearance} {
          lappend crowding [format "%s %s %.3f um from the %s at (%.3f, %.3f)" $net_name [join $layers /] \
            [expr {$distance / $dbu}] $what [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        }
      }
    }
  }
}
if {[dict size $closest] != 2} {
  fail "no mesh shapes on $power_layers"
} elseif {[llength $crowding] > 0} {
  foreach shape [lrange $crowding 0 9] {
    puts "check_floorplan: mesh $shape"
  }
  fail [format "%d mesh shapes closer than %.1f um to the outline or the keep-out" [llength $crowding] $mesh_clearance]
} else {
  pass [format "mesh %.3f um from the outline and %.3f um from the keep-out at the closest, needs %.1f" \
    [expr {[dict get $closest outline] / $dbu}] [expr {[dict get $closest keep-out] / $dbu}] $mesh_clearance]
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
