# Spare cells

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 3_2_scan_stitch.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc grow {box west south east north} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {$x_low - $west}] [expr {$y_low - $south}] [expr {$x_high + $east}] [expr {$y_high + $north}]]
}

# Find the macros of each strip
# A macro wholly north or south of the core's middle belongs to that strip,
# and one across the middle (the context table) to the middle band.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strips {north {} south {}}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $corners
  if {[$box yMin] > $core_middle} {
    dict lappend strips north $corners
  } elseif {[$box yMax] < $core_middle} {
    dict lappend strips south $corners
  }
}
if {[llength [dict get $strips north]] == 0 || [llength [dict get $strips south]] == 0} {
  puts "spares: found [llength [dict get $strips north]] macros in the north strip and [llength [dict get $strips south]] in the south strip"
  exit 1
}

# Find the keep-out and the corridor
# The keep-out is the block's one hard placement blockage. The corridor is
# every obstruction on a corridor layer other than the keep-out's own.
set keepouts [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {[llength $keepouts] != 1} {
  puts "spares: found [llength $keepouts] hard placement blockages, expected the keep-out alone"
  exit 1
}
set keepout [lindex $keepouts 0]
set corridor_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $corridor_layers} continue
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$corners ne $keepout} {
    lappend corridor_boxes $corners
  }
}
if {[llength $corridor_boxes] == 0} {
  puts "spares: no corridor obstruction on $corridor_layers"
  exit 1
}

# Collect the blocked areas
# The ring is the one that global placement held to a lower density, on the
# keep-out's west, south and east sides.
lassign $keepout keepout_west keepout_south keepout_east keepout_north
set ring [expr {round($keepout_ring * $dbu)}]
set blocked [list \
  [grow $keepout [expr {round($keepout_halo * $dbu)}] [expr {round($keepout_halo * $dbu)}] \
    [expr {round($keepout_halo * $dbu)}] [expr {round($keepout_halo * $dbu)}]] \
  [list [expr {$keepout_west - $ring}] [expr {$keepout_south - $ring}] $keepout_west $keepout_north] \
  [list $keepout_west [expr {$keepout_south - $ring}] $keepout_east $keepout_south] \
  [list $keepout_east [expr {$keepout_south - $ring}] [expr {$keepout_east + $ring}] $keepout_north]]
lappend blocked {*}$corridor_boxes
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach box $macro_boxes {
  lappend blocked [grow $box $halo_x $halo_y $halo_x $halo_y]
}

# The corner north of the context table, which global placement holds to
# a share of cells, is blocked too. The walk cache's enable paths cross it,
# and a cluster there pushed them out at legalization.
set context_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $context_table_pattern [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set context_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$context_box eq {}} {
  puts "spares: no context table macro found"
  exit 1
}
set north_strip_south [tcl::mathfunc::min {*}[lmap box [dict get $strips north] {lindex $box 1}]]
lappend blocked [list [expr {[lindex $context_box 0] - round($valid_corner_margin * $dbu)}] [lindex $context_box 3] \
  [$core xMax] $north_strip_south]

# Cut the rows into free stretches
# Detailed placement can move a spare by a row and by a few sites, so each
# blocked area keeps a row clear above and below it and 20 sites on each
# side. Clusters that stood against the keep-out's ring lost cells into
# it both ways.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_margin [expr {20 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach area [lmap area $blocked {grow $area $site_margin $row_height $site_margin $row_height}] {
    lassign $area x_low y_low x_high y_high
    if {$y_high <= [$box yMin] || $y_low >= [$box yMax]} continue
    set cut {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {$x_high <= $low || $x_low >= $high} {
        lappend cut $stretch
        continue
      }
      if {$x_low > $low} {
        lappend cut [list $low $x_low]
      }
      if {$x_high < $high} {
        lappend cut [list $x_high $high]
      }
    }
    set stretches $cut
  }
  foreach stretch $stretches {
    lappend free [list $row {*}$stretch]
  }
}
puts "spares: [llength [$block getRows]] rows give [llength $free] free stretches"

# Find the free row position nearest a point
# The result is the row and the x of the point, kept inside the stretch.
proc nearest_free {x y} {
  set best {}
  set best_distance 0
  foreach stretch $::free {
    lassign $stretch row low high
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set free_x [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($free_x - $x, $row_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $row $free_x $row_y $low $high]
      set best_distance $distance
    }
  }
  return $best
}

# Find the channels between macro columns
# The macros of a strip merge into columns where they touch. Each gap
# between two columns is a channel, which runs from the core edge (its
# outer end) to where the macros on both its sides end toward the band.
set points {}
foreach strip {north south} {
  set columns {}
  foreach box [lsort -integer -index 0 [dict get $strips $strip]] {
    lassign $box x_low y_low x_high y_high
    if {[llength $columns] > 0 && $x_low <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x_high)}]
    } else {
      lappend columns [list $x_low $x_high]
    }
  }
  set index 0
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set channel_west [lindex $west 1]
    set channel_east [lindex $east 0]
    set ends {west {} east {}}
    foreach box [dict get $strips $strip] {
      lassign $box x_low y_low x_high y_high
      set end [expr {$strip eq "north" ? $y_low : $y_high}]
      if {$x_high == $channel_west} {
        dict lappend ends west $end
      } elseif {$x_low == $channel_east} {
        dict lappend ends east $end
      }
    }
    if {$strip eq "north"} {
      set outer [$core yMax]
      set inner [expr {max([tcl::mathfunc::min {*}[dict get $ends west]], [tcl::mathfunc::min {*}[dict get $ends east]])}]
    } else {
      set outer [$core yMin]
      set inner [expr {min([tcl::mathfunc::max {*}[dict get $ends west]], [tcl::mathfunc::max {*}[dict get $ends east]])}]
    }
    set channel_x [expr {($channel_west + $channel_east) / 2}]
    set channel_y [expr {round($outer + $spare_channel_depth * ($inner - $outer))}]
    lappend points $strip$index $channel_x $channel_y
    puts "spares: channel $strip$index from [um $channel_west] to [um $channel_east] um, [um [expr {abs($inner - $outer)}]] um long"
    incr index
  }
}
set channel_count [expr {[llength $points] / 3}]

# Lay the grid over the middle band
# The band runs between the strips' halos across the core. The grid points
# are centred in it at the grid pitch.
set band_south [expr {[tcl::mathfunc::max {*}[lmap box [dict get $strips south] {lindex $box 3}]] + $halo_y}]
set band_north [expr {[tcl::mathfunc::min {*}[lmap box [dict get $strips north] {lindex $box 1}]] - $halo_y}]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set band_width [expr {[$core xMax] - [$core xMin]}]
set band_height [expr {$band_north - $band_south}]
set columns [expr {$band_width / $pitch + 1}]
set rows [expr {$band_height / $pitch + 1}]
set grid_x [expr {[$core xMin] + ($band_width - ($columns - 1) * $pitch) / 2}]
set grid_y [expr {$band_south + ($band_height - ($rows - 1) * $pitch) / 2}]
puts "spares: band from [um $band_south] to [um $band_north] um, grid of $columns x $rows at $spare_grid_pitch um from ([um $grid_x], [um $grid_y])"
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points band$index [expr {$grid_x + $column * $pitch}] [expr {$grid_y + $row * $pitch}]
    incr index
  }
}

# Find the spare masters
# The flops take the scan type that most of the design's flops have.
set flop_types {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_types $name
  }
}
if {[dict size $flop_types] == 0} {
  puts "spares: the design has no scan flops"
  exit 1
}
set scan_flop [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_types] 0]
set kinds [list tie_high $spare_tie_high {H high} tie_low $spare_tie_low {L low}]
foreach {kind master pins} $spare_cells {
  lappend kinds $kind [expr {$master eq "scan_flop" ? $scan_flop : $master}] $pins
}
foreach {kind master pins} $kinds {
  if {[$db findMaster $master] eq "NULL"} {
    puts "spares: no master $master for $kind"
    exit 1
  }
}
puts "spares: flops of type $scan_flop, held by [dict get $flop_types $scan_flop] of the design's scan flops"

# Find the ungated clock
set clock_net [[$block findBTerm core_clk] getNet]
set clock_flops 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr clock_flops
  }
}
if {$clock_flops == 0} {
  puts "spares: net [$clock_net getName] of port core_clk clocks no scan flop"
  exit 1
}

# Place and connect each cluster
# The cells stand side by side in the free row nearest the cluster's point,
# and detailed placement legalizes them with the rest. The tie cells drive
# the inputs, the outputs stay open, and the flops join the ungated clock,
# so that the tree takes them as sinks.
set spare_list [open $build_dir/spares.txt w]
puts $spare_list "# cluster x y instance master (cluster point in um)"
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_count 0
set cell_area 0.0
foreach {cluster x y} $points {
  lassign [nearest_free $x $y] row free_x free_y low high
  set moved [expr {hypot($free_x - $x, $free_y - $y)}]
  if {$moved > $dbu} {
    puts "spares: $cluster moved [um $moved] um from ([um $x], [um $y]) out of a blocked area"
  }
  set width 0
  foreach {kind master pins} $kinds {
    incr width [[$db findMaster $master] getWidth]
  }
  set row_box [$row getBBox]
  set start [expr {min(max($free_x - $width / 2, $low), $high - $width)}]
  set start [expr {max($start, $low)}]
  set start [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site_width) * $site_width}]
  set nets [dict create \
    high [odb::dbNet_create $block ${spare_prefix}${cluster}_high] \
    low [odb::dbNet_create $block ${spare_prefix}${cluster}_low]]
  foreach {kind master_name pins} $kinds {
    set master [$db findMaster $master_name]
    set name ${spare_prefix}${cluster}_$kind
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      puts "spares: cannot create $name"
      exit 1
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr start [$master getWidth]
    foreach {pin value} $pins {
      [$inst findITerm $pin] connect [dict get $nets $value]
    }
    if {$master_name eq $scan_flop} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
    puts $spare_list "$cluster [um $free_x] [um $free_y] $name $master_name"
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict for {value net} $nets {
    $net setDoNotTouch 1
  }
}
close $spare_list

# Report the spares
set cluster_count [expr {[llength $points] / 3}]
puts [format "spares: %d clusters, %d in channels and %d in the band, %d cells of %.1f um2, listed in %s" \
  $cluster_count $channel_count [expr {$cluster_count - $channel_count}] $cell_count $cell_area $build_dir/spares.txt]

# Connect the spares to the supplies
global_connect

write_db [stage_file STAGE_OUTPUT 3_3_spares.odb]
