# Global placement

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 2_floorplan.odb]
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Set the wire estimates
# Data nets are estimated on the middle layers and the clock on M5, where the
# tree will be routed. The kit's single clock figure is about three times the
# resistance of M5.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -]

# Buffer the ports
# Every switching port gets its own buffer, so that the port's load and
# the logic behind it are apart. The clock and the test inputs, which the
# SDC holds by case analysis, are left to the tree and the scan stitch.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Keep the port buffers through every repair
# A repair removes a buffer that does not help timing, as it did at the
# input of sd_cmd_valid, and the port is then bare. The net between each
# port and its buffer is kept from the repairs, which may still size the
# buffer and add hold buffers behind it.
set kept_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  if {![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr kept_ports
}
puts "place: $kept_ports port nets kept from the repairs"

# Thin out the cells around the keep-out
# The blockages are soft, so that only global placement reads them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_west [expr {$keepout_center_x - $keepout_size / 2}]
set keepout_east [expr {$keepout_center_x + $keepout_size / 2}]
set keepout_south [expr {$keepout_center_y - $keepout_size / 2}]
set keepout_north [expr {$keepout_center_y + $keepout_size / 2}]
set ring_boxes [list \
  [list [expr {$keepout_west - $keepout_ring}] [expr {$keepout_south - $keepout_ring}] $keepout_west $keepout_north] \
  [list $keepout_west [expr {$keepout_south - $keepout_ring}] $keepout_east $keepout_south] \
  [list $keepout_east [expr {$keepout_south - $keepout_ring}] [expr {$keepout_east + $keepout_ring}] $keepout_north]]
foreach box $ring_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setMaxDensity $keepout_ring_density
  $blockage setSoft
}
puts "place: [llength $ring_boxes] soft blockages at $keepout_ring_density% around the keep-out"

# Thin out the walk cache's valid bits north of the context table
# The 1,024 valid bits and their two 256-way read multiplexers gather in the
# corner between the context table, the east edge and the north walk cache
# pair, where the horizontal layers ran out. A soft blockage holds the cells
# there to a share of the area, from a margin west of the context table to
# the core's east edge and from the table's north edge to the north strip.
set core [$block getCoreArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set context_box {}
set north_strip_south [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match $context_table_pattern [string map {\\ {}} [$inst getName]]]} {
    set context_box $box
  } elseif {[$box yMin] > $core_middle_y} {
    set north_strip_south [expr {min($north_strip_south, [$box yMin])}]
  }
}
if {$context_box eq ""} {
  puts "place: no context table macro found"
  exit 1
}
set corner [list [expr {[$context_box xMin] - round($valid_corner_margin * $dbu)}] [$context_box yMax] \
  [$core xMax] $north_strip_south]
set blockage [odb::dbBlockage_create $block {*}$corner]
$blockage setMaxDensity $valid_corner_density
$blockage setSoft
puts "place: soft blockage at $valid_corner_density% over [lmap value $corner {expr {$value / double($dbu)}}]"

# Place timing-driven with ideal clocks
global_placement -timing_driven -density $placement_density

# Remove the ring's blockages, which only global placement reads
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Split the SRAM inputs that span two channels
# A bank's write data and address reach the eight SRAMs of both its pairs,
# whose pins face two channels. As one net each, the bits cross the SRAMs
# between the channels on M6 at the height of their pins, which in the outer
# rows lies against the core edge, and the crossing overflowed there. Each
# channel gets a buffer of its own at its mouth on the middle band, so that
# the bits cross in the middle band and run down the channels to the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [[$inst getBBox] xMin]
}]]
foreach left $macros {
  set left_box [[lindex $left 0] getBBox]
  foreach right $macros {
    set right_box [[lindex $right 0] getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$gap <= 0 || $gap > 2 * $min_channel_width * $dbu} continue
    if {[$right_box yMin] >= [$left_box yMax] || [$right_box yMax] <= [$left_box yMin]} continue
    set low [expr {min([$left_box yMin], [$right_box yMin])}]
    set high [expr {max([$left_box yMax], [$right_box yMax])}]
    lappend channels [list [$left_box xMax] [$right_box xMin] $low $high]
  }
}
proc channel_of {x y} {
  set tolerance [expr {round(0.5 * $::dbu)}]
  foreach channel $::channels {
    lassign $channel west east low high
    if {$x >= $west - $tolerance && $x <= $east + $tolerance && $y >= $low && $y <= $high} {
      return [list [expr {($west + $east) / 2}] [expr {($west + $east) / 2}]]
    }
  }
  return ""
}
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![string match [string map {%d *} $bank_macro_pattern] $name]} continue
    set pin_name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $sram_split_pins {
      if {[string match $pattern $pin_name]} {
        set wanted 1
      }
    }
    if {!$wanted} continue
    lassign [$iterm getAvgXY] found x y
    set channel [channel_of $x $y]
    if {$channel eq ""} continue
    dict lappend groups [lindex $channel 0] $iterm
  }
  if {[dict size $groups] > 1} {
    lappend split_nets $net $groups
  }
}
set split_buffers 0
foreach {net groups} $split_nets {
  dict for {channel_x iterms} $groups {
    # The mouth is the channel's end on the middle band, at the inner row's pins.
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set strip_north [expr {[lindex $ys 0] > $core_middle}]
    set mouth_y [expr {$strip_north ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
    set pins [lmap iterm $iterms {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $sram_split_buffer -load_pins [get_pins $pins] \
      -location [list [expr {$channel_x / double($dbu)}] [expr {$mouth_y / double($dbu)}]] \
      -buffer_name sram_split -net_name sram_split
    incr split_buffers
  }
}
puts "place: [expr {[llength $split_nets] / 2}] SRAM input nets split into $split_buffers channel buffers"

# Keep the split through the repairs
# The repairs would otherwise rebuild each net as one tree that crosses the
# SRAM columns again. Hold buffers go ahead of the split buffers instead.
set kept 0
foreach inst [$block getInsts] {
  if {![string match sram_split* [$inst getName]]} continue
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  incr kept
}
puts "place: $kept channel buffers and their nets kept from the repairs"

# Report the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db [stage_file STAGE_OUTPUT 3_1_place.odb]
