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

# Check the outline and aspect
set core [$block getCoreArea]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set aspect [expr {$width / $height}]
if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
  fail [format "core %.3f x %.3f um, settings give %.3f x %.3f um" $width $height $core_width $core_height]
} else {
  pass [format "core %.3f x %.3f um as set" $width $height]
}
if {abs($aspect - 1.6) > 0.02 || abs($core_width / $core_height - 1.6) > 0.02} {
  fail [format "aspect %.4f (settings %.4f), needs 1.6 +- 0.02" $aspect [expr {$core_width / $core_height}]]
} else {
  pass [format "aspect %.4f" $aspect]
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
set utilization [expr {100 * ([dict get $synthesized synth_cell_area_um2] + $macro_area) / ($width * $height)}]
if {abs($utilization - 62) > 1} {
  fail [format "starting utilization %.2f%%, needs 62 +- 1" $utilization]
} else {
  pass [format "starting utilization %.2f%%" $utilization]
}

# Check the keep-out on every layer
set half [expr {$keepout_size / 2}]
set expected [lmap value [list \
  [expr {$keepout_center_x - $half}] [expr {$keepout_center_y - $half}] \
  [expr {$keepout_center_x + $half}] [expr {$keepout_center_y + $half}]] {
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
    west { set ok [expr {[$box xMin] == 0}] }
    east { set ok [expr {[$box xMax] == [$core xMax]}] }
    south { set ok [expr {[$box yMin] == 0}] }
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
# Every row of a strip runs MY, channel, R0, back to back, with its outer edge
# on the core edge, one channel a pair and equal channels. The inner row
# stands a few tracks off the outer one. The only other gap allowed is the
# one around the keep-out, which must clear it on both sides.
set keepout_west [expr {[lindex $expected 0] / $dbu}]
set keepout_east [expr {[lindex $expected 2] / $dbu}]
set keepout_low [expr {[lindex $expected 1] / $dbu}]
set keepout_high [expr {[lindex $expected 3] / $dbu}]
set rows {}
set columns {north {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set x_low [expr {[$box xMin] / $dbu}]
  set x_high [expr {[$box xMax] / $dbu}]
  if {[$box yMax] / $dbu > $keepout_low && [$box yMin] / $dbu < $keepout_high} {
    set distance [expr {max($keepout_west - $x_high, $x_low - $keepout_east)}]
    if {$distance < $keepout_clearance - 0.001} {
      fail [format "%s stands %.3f um from the keep-out, needs %.1f" $name $distance $keepout_clearance]
    }
  }
  if {[string match $context_table_pattern $name]} {
    if {$orient ne "R0" || [$box xMax] != [$core xMax]} {
      fail "context table $orient at $x_low, expected R0 on the east edge"
    }
    continue
  }
  set north [expr {[$box yMin] > [$core dy] / 2}]
  set strip [expr {$north ? "north" : "south"}]
  dict lappend columns $strip [list [$box xMin] $orient]
  set bank -1
  foreach candidate [concat $north_banks $south_banks] {
    if {[string match [format $bank_macro_pattern $candidate] $name]} {
      set bank $candidate
    }
  }
  if {$bank >= 0 && ($bank in $north_banks) != $north} {
    fail "$name of bank $bank is in the wrong strip"
  }
  if {$master eq $walk_cache_master} {
    set level ${strip}_cache
    set edge_ok [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == 0}]
    if {$orient eq "R0" && [$box xMax] != [$core xMax]} {
      fail "$name does not end the $strip strip at the east edge"
    }
  } else {
    set outer [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == 0}]
    set level ${strip}_[expr {$outer ? "outer" : "inner"}]
    set edge_ok 1
  }
  if {!$edge_ok} {
    fail "$name is not flush with the core edge"
  }
  dict lappend rows $level [list [$box xMin] [$box xMax] $orient $name [$box yMin] [$box yMax]]
}
set pair_count [expr {2 * [llength $north_banks] + 1}]
foreach strip {north south} {
  set inner [dict get $rows ${strip}_inner]
  set outer [dict get $rows ${strip}_outer]
  foreach low $inner {
    set stacked 0
    foreach high $outer {
      if {[lindex $low 0] == [lindex $high 0]} {
        set gap [expr {($strip eq "north" ? [lindex $high 4] - [lindex $low 5] : [lindex $low 4] - [lindex $high 5]) / $dbu}]
        set stacked [expr {abs($gap - $macro_row_gap) < 0.001}]
      }
    }
    if {!$stacked} {
      fail "[lindex $low 3] is not $macro_row_gap um from the outer row"
    }
  }
  foreach row [list ${strip}_inner ${strip}_outer] {
    set macros [lsort -integer -index 0 [concat [dict get $rows $row] [dict get $rows ${strip}_cache]]]
    set channels {}
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
      set left_edge [expr {[lindex $left 1] / $dbu}]
      set right_edge [expr {[lindex $right 0] / $dbu}]
      set gap [expr {$right_edge - $left_edge}]
      set facing [expr {[lindex $left 2] eq "MY" && [lindex $right 2] eq "R0"}]
      set backs [expr {[lindex $left 2] eq "R0" && [lindex $right 2] eq "MY"}]
      if {$gap == 0 && $backs} {
        continue
      } elseif {$gap > 1 && $facing} {
        lappend channels $gap
      } elseif {$gap > 1 && $backs && $left_edge <= $keepout_west - $keepout_clearance + 0.001 \
          && $right_edge >= $keepout_east + $keepout_clearance - 0.001} {
        pass [format "%s: gap of %.3f um around the keep-out" $row $gap]
      } else {
        fail [format "%s and %s in %s are %.3f um apart as %s and %s" [lindex $left 3] [lindex $right 3] \
          $row $gap [lindex $left 2] [lindex $right 2]]
      }
    }
    if {[llength $channels] != $pair_count} {
      fail "$row has [llength $channels] channels, expected $pair_count"
    } elseif {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels] > $site} {
      fail "$row channels differ by more than a site: $channels"
    } elseif {[tcl::mathfunc::min {*}$channels] < $min_channel_width} {
      fail [format "%s channels of %.3f um, needs %.1f" $row [lindex $channels 0] $min_channel_width]
    } else {
      pass [format "%s: %d channels of %.3f um" $row $pair_count [lindex $channels 0]]
    }
  }
}
if {[lsort -index 0 -integer [dict get $columns north]] ne [lsort -index 0 -integer [dict get $columns south]]} {
  fail "the south strip does not repeat the north strip's columns"
} else {
  pass "the south strip repeats the north strip's columns"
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
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 0
  }
}
set strangers 0
foreach name [concat {*}[dict values $chains]] {
  if {![dict exists $scan_flops $name]} {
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
  pass "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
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
if {[info exists ::env(CHECK_INJECT)]} {
  source $::env(CHECK_INJECT)
}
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

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
