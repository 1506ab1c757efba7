# Floorplan

source flow/settings.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_libraries
read_verilog [stage_file STAGE_INPUT 1_synth.v]
link_design atu
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: BANKS = %d, cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $banks $cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
# Stop on cells that no longer fit the fixed outline
# The outline was sized at 62% for the ungated registers. Clock gating lowers
# the cell area, so the utilization may fall below the target but never rise
# more than one point above it.
if {$utilization > $target_utilization + 0.01} {
  puts "floorplan: utilization over the 62% target, so derive the outline in flow/settings.tcl again"
  exit 1
}
set area_file [open $build_dir/2_floorplan_area.txt w]
puts $area_file [format "synth_cell_area_um2 %.3f" $cell_area]
puts $area_file [format "macro_area_um2 %.3f" $macro_area]
close $area_file

# Make the rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
set bank_macros {}
set found_banks {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] match bank]} {
    if {$bank ni $found_banks} {
      lappend found_banks $bank
    }
  }
}
if {[lsort -integer $found_banks] ne $bank_indices} {
  puts "floorplan: netlist has banks [lsort -integer $found_banks], settings expect $bank_indices"
  exit 1
}
foreach bank $bank_indices {
  set pattern [format $bank_macro_pattern $bank]
  set ways [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $way_master} continue
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    $inst getName
  }]]
  if {[llength $ways] != 8} {
    puts "floorplan: bank $bank has [llength $ways] way macros, expected 8"
    exit 1
  }
  dict set bank_macros $bank $ways
}
set cache_macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $walk_cache_master} continue
  if {![string match $walk_cache_pattern [string map {\\ {}} [$inst getName]]]} continue
  $inst getName
}]]
set context_macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $way_master} continue
  if {![string match $context_table_pattern [string map {\\ {}} [$inst getName]]]} continue
  $inst getName
}]
if {[llength $cache_macros] != 4 || [llength $context_macros] != 1} {
  puts "floorplan: found [llength $cache_macros] walk cache and [llength $context_macros] context table macros"
  exit 1
}

# Size the strip columns
# A strip holds two facing pairs for each of its banks and one for the walk
# cache. They are spread over the full width unless the keep-out reaches the
# north strip, where the bank pairs must end west of it.
set way_lib [[ord::get_db] findMaster $way_master]
set macro_width [expr {[$way_lib getWidth] / double($dbu)}]
set macro_height [expr {[$way_lib getHeight] / double($dbu)}]
set cache_height [expr {[[[ord::get_db] findMaster $walk_cache_master] getHeight] / double($dbu)}]
set bank_pairs [expr {2 * [llength $north_banks]}]
set pair_pitch [expr {$core_width / ($bank_pairs + 1)}]
set keepout_west [expr {$keepout_center_x - $keepout_size / 2}]
set keepout_east [expr {$keepout_center_x + $keepout_size / 2}]
set keepout_top [expr {$keepout_center_y + $keepout_size / 2}]
set strip_bottom [expr {$core_y + $core_height - 2 * $macro_height - $bank_row_gap}]
if {$keepout_top > $strip_bottom} {
  set limit [expr {($keepout_west - $core_x - $keepout_clearance) / $bank_pairs}]
  set limited_channel [expr {floor(($limit - 2 * $macro_width) / $channel_grid) * $channel_grid}]
  set pair_pitch [expr {min($pair_pitch, 2 * $macro_width + $limited_channel)}]
}
set pair_xs [lmap pair [lrange {0 1 2 3 4 5 6 7 8} 0 $bank_pairs] {expr {$core_x + $pair * $pair_pitch}}]
set west_pitch $pair_pitch

# Keep the channels' mouths clear of the keep-out
# With the keep-out south of the north strip, an even spread puts the channel
# of the first pair east of the midline right over it. That pair starts at
# the keep-out's west edge instead, so that an SRAM column stands over most
# of it, and the pairs on either side are spread evenly.
if {$keepout_top <= $strip_bottom} {
  set split_pair [expr {$bank_pairs / 2}]
  set west_pitch [expr {($keepout_west - $core_x) / $split_pair}]
  set pair_pitch [expr {($core_x + $core_width - $keepout_west) / ($bank_pairs + 1 - $split_pair)}]
  set pair_xs {}
  for {set pair 0} {$pair <= $bank_pairs} {incr pair} {
    lappend pair_xs [expr {$pair < $split_pair ? $core_x + $pair * $west_pitch \
      : $keepout_west + ($pair - $split_pair) * $pair_pitch}]
  }
}
set channel_width [expr {$pair_pitch - 2 * $macro_width}]
set west_channel_width [expr {$west_pitch - 2 * $macro_width}]
set cache_x [expr {$core_x + $core_width - $pair_pitch}]
puts [format "floorplan: strip pitch %.3f um, channel %.3f um, west of the keep-out %.3f um, walk cache pair at %.3f um" \
  $pair_pitch $channel_width $west_channel_width $cache_x]
if {min($channel_width, $west_channel_width) < $min_channel_width} {
  puts [format "floorplan: channel %.3f um is under %.1f um" [expr {min($channel_width, $west_channel_width)}] $min_channel_width]
  exit 1
}
if {$keepout_top > $strip_bottom && $cache_x < $keepout_east + $keepout_clearance} {
  puts "floorplan: the walk cache pair reaches the keep-out"
  exit 1
}

# Place one macro of a facing pair
# Column 0 of a pair is mirrored so that its pins face the channel, and column
# 1 keeps its pins on the west edge toward the same channel. A flipped macro
# is also mirrored north to south, so that its read data pins, which fill the
# lower part of the pin edge, face north.
proc place_in_pair {name pair_x column y flipped channel} {
  set x [expr {$pair_x + $column * ($::macro_width + $channel)}]
  set orientation [lindex {{MY R0} {R180 MX}} $flipped $column]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# Find the macro rows
# The SRAM pins lie on the M4 tracks when an unflipped macro stands on the
# 48 nm grid and a flipped one half a track off it, so the rows at the core
# edges are pulled in to the next such line inside the core.
set macro_grid 0.048
set flipped_offset 0.024
proc snap_up {value {offset 0}} {
  expr {ceil(($value - $offset) / $::macro_grid - 1e-6) * $::macro_grid + $offset}
}
proc snap_down {value {offset 0}} {
  expr {floor(($value - $offset) / $::macro_grid + 1e-6) * $::macro_grid + $offset}
}
set south_outer_y [snap_up $core_y $flipped_offset]
set south_inner_y [expr {$south_outer_y + $macro_height + $bank_row_gap}]
set north_outer_y [snap_down [expr {$core_y + $core_height - $macro_height}]]
set north_inner_y [expr {$north_outer_y - $macro_height - $bank_row_gap}]

# Place the TLB banks
# Ways 0 to 3 form a bank's west pair and ways 4 to 7 its east pair, because
# each channel compares the four ways whose pins face it. Within a pair, the
# even ways take column 0 and the lower two ways the row next to the middle
# band. The south strip takes the same columns as the north strip. The
# southern row of each strip is flipped, so that the read data of all four
# SRAMs of a pair leave near the middle of the strip, where the channel's
# compare joins them.
foreach strip {north south} strip_banks [list $north_banks $south_banks] {
  set first_pair 0
  foreach bank $strip_banks {
    foreach name [dict get $bank_macros $bank] way {0 1 2 3 4 5 6 7} {
      set pair [expr {$first_pair + $way / 4}]
      set column [expr {$way % 2}]
      set row [expr {($way % 4) / 2}]
      set y [set ${strip}_[lindex {inner outer} $row]_y]
      set flipped [expr {($strip eq "north" && $row == 0) || ($strip eq "south" && $row == 1)}]
      set pair_x [lindex $pair_xs $pair]
      set channel [expr {$pair_x < $keepout_west ? $west_channel_width : $channel_width}]
      place_in_pair $name $pair_x $column $y $flipped $channel
    }
    incr first_pair 2
  }
}

# Place the walk cache at the east ends
# Neither pair is flipped. A flipped south pair has its read data toward the
# walker but its clock pins at the core edge, where no register leaf runs:
# joined to the nearest leaf, 37 um away, each loaded it past the clock slew
# limit. Unflipped, its clock pins lie by the middle band's leaves.
foreach name $cache_macros slot {0 1 2 3} {
  if {$slot < 2} {
    place_in_pair $name $cache_x [expr {$slot % 2}] [snap_down [expr {$core_y + $core_height - $cache_height}]] 0 $channel_width
  } else {
    place_in_pair $name $cache_x [expr {$slot % 2}] [snap_up $core_y] 0 $channel_width
  }
}

# Place the context table at the east end of the middle band
set band_bottom [expr {$south_inner_y + $macro_height}]
set band_top $north_inner_y
set context_y [snap_down [expr {($band_bottom + $band_top - $macro_height) / 2}]]
place_macro -macro_name [lindex $context_macros 0] \
  -location [list [expr {$core_x + $core_width - $macro_width - $context_table_inset}] $context_y] -orientation R0
[$block findInst [lindex $context_macros 0]] setPlacementStatus FIRM

# Block the monitor keep-out on every layer
set keepout [lmap value [list \
  [expr {$keepout_center_x - $keepout_size / 2}] [expr {$keepout_center_y - $keepout_size / 2}] \
  [expr {$keepout_center_x + $keepout_size / 2}] [expr {$keepout_center_y + $keepout_size / 2}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$keepout
}
puts "floorplan: keep-out [lmap value $keepout {expr {$value / double($dbu)}}]"

# Leave the monitor's corridor to the north edge
# The block's wires and grid keep off the corridor's layers there, and cross
# it on the others.
lassign $corridor_x corridor_west corridor_east
set corridor [list [expr {round($corridor_west * $dbu)}] [lindex $keepout 3] \
  [expr {round($corridor_east * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer $corridor_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$corridor
}
puts "floorplan: corridor on $corridor_layers [lmap value $corridor {expr {$value / double($dbu)}}]"

# Cut the rows under the keep-out
# The keep-out holds no macro, so the row cut of tapcell leaves it alone and
# its rows are split here. The rows also stop short of it by a halo, since
# the routes that turn around its corners crowd there.
set keepout_cells [lmap value $keepout sign {-1 -1 1 1} {expr {$value + $sign * round($keepout_halo * $dbu)}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_cells 1] || [$box yMin] >= [lindex $keepout_cells 3]} continue
  if {[$box xMax] <= [lindex $keepout_cells 0] || [$box xMin] >= [lindex $keepout_cells 2]} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [lindex $origin 1]
  odb::dbRow_destroy $row
  if {$x_low < [lindex $keepout_cells 0]} {
    set count [expr {([lindex $keepout_cells 0] - $x_low) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $count $site_width
  }
  set east_start [expr {$x_low + (([lindex $keepout_cells 2] - $x_low + $site_width - 1) / $site_width) * $site_width}]
  if {$east_start < $x_high} {
    set count [expr {($x_high - $east_start) / $site_width}]
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $count $site_width
  }
}

# Insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Close the pin edges next to macros
set pin_excludes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  if {$y_low < $core_y + 0.1} {
    lappend pin_excludes -exclude bottom:$x_low-$x_high
  }
  if {$x_low < $core_x + 0.1} {
    lappend pin_excludes -exclude left:$y_low-$y_high
  }
  if {$x_high > $core_x + $core_width - 0.1} {
    lappend pin_excludes -exclude right:$y_low-$y_high
  }
}
lappend pin_excludes -exclude top:*

# Keep the pins off the straps
# Each M7 strap reaches the south edge, with a via stack down to the bottom
# rail under it, so every strap and 0.3 um on either side of it is closed to
# the south pins on M5. Each strap pitch holds a VDD and a VSS strap.
set strap_margin 0.3
lassign $m7_strap width pitch offset
for {set start [expr {$core_x + $offset}]} {$start < $core_x + $core_width} {set start [expr {$start + $pitch / 2}]} {
  set low [expr {max(0, $start - $width / 2 - $strap_margin)}]
  set high [expr {min($die_width, $start + $width / 2 + $strap_margin)}]
  lappend pin_excludes -exclude bottom:$low-$high
}

# Order the request ports north to south
set port_band [expr {($band_top - $band_bottom) / 4}]
foreach port $west_ports index {0 1 2 3} {
  set top [expr {$band_top - $index * $port_band}]
  set bottom [expr {$top - $port_band}]
  set_io_pin_constraint -pin_names [get_ports $port] -region left:$bottom-$top
}

# Put the walk master and shootdown port east, the rest south
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {core_rst_n cfg_rst_n csr_* cfg_clk_phase scan_en scan_mode}] \
  -region bottom:*

# Spread the scan pins along the south edge
# Chain i is stitched through the i-th slice of the core from the west, so
# its two pins go to the open stretch of the south edge nearest that slice.
# Left free, they would crowd one corner, since nothing drives or loads them
# yet.
set south_macros [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] > ($core_y + 0.1) * $dbu} continue
  list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}]]
set mouths {}
set open_from 0.0
foreach macro [concat $south_macros [list [list $die_width $die_width]]] {
  lassign $macro low high
  if {$low - $open_from > 6} {
    lappend mouths [list $open_from $low]
  }
  set open_from [expr {max($open_from, $high)}]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set target [expr {$core_x + ($chain + 0.5) * $core_width / $scan_chain_count}]
  set x {}
  foreach mouth $mouths {
    lassign $mouth low high
    set nearest [expr {min(max($target, $low + 3), $high - 3)}]
    if {$x eq {} || abs($nearest - $target) < abs($x - $target)} {
      set x $nearest
    }
  }
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    -region bottom:[expr {$x - 2}]-[expr {$x + 2}]
}

# Place the pins from the kept list, or else fix the clock pin at the middle
# of the south edge and place the rest within their sides
if {$pin_places_file ne ""} {
  set listed {}
  set channel [open $pin_places_file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: listed pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    lappend listed $name
  }
  close $channel
  set missing [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $listed} continue
    set name
  }]
  if {[llength $missing] > 0} {
    error "floorplan: [llength $missing] ports are not in $pin_places_file, such as [lindex $missing 0]"
  }
  puts "floorplan: [llength $listed] pins placed from $pin_places_file"
} else {
  place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0.1] -force_to_die_boundary
  place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers {*}$pin_excludes
}

write_db [stage_file STAGE_OUTPUT 2_1_floorplan.odb]
