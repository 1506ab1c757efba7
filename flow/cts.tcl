# Clock tree

source flow/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db [stage_file STAGE_INPUT 3_place.odb]
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Count the spares before the tree
# Every cell that the spares stage listed must arrive here with its master.
# The list found here is the one that the final stage and the routed check
# hold the final layout to.
if {![file exists $build_dir/spares.txt]} {
  puts "cts: no spare list $build_dir/spares.txt"
  exit 1
}
set listed {}
set channel [open $build_dir/spares.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line cluster x y name master
  dict set listed $name $master
}
close $channel
set found {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
}
set changed [lmap name [dict keys $listed] {
  if {[dict exists $found $name] && [dict get $found $name] eq [dict get $listed $name]} continue
  set name
}]
set spare_file [open $build_dir/spares_before_cts.txt w]
puts $spare_file "# instance master, as the clock tree stage found them"
dict for {name master} $found {
  puts $spare_file "$name $master"
}
close $spare_file
puts "cts: [dict size $found] spares before the clock tree, [dict size $listed] listed by the spares stage"
if {[dict size $found] != [dict size $listed] || [llength $changed] > 0} {
  puts "cts: [llength $changed] listed spares are missing or changed, such as [lindex $changed 0]"
  exit 1
}

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own and clock them
# well ahead of the flops around them, so they are left out of the tree and
# joined to its register leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm $macro_clock_pin]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    puts "cts: [$inst getName] has no clock"
    exit 1
  }
  dict set macro_clocks [$inst getName] [$net getName]
  $clock_pin disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins taken off [lsort -unique [dict values $macro_clocks]]"

# Build the tree
# One tree grows from core_clk, with the divider's gate as one of its sinks
# and the cfg_clk registers in a branch behind it. The gate is kept as it is,
# because the SDC finds cfg_clk by the gate's cell.
set divider_gates [get_cells -hierarchical -filter "ref_name == $divider_gate_master" $divider_gate_name]
if {[llength $divider_gates] != 1} {
  puts "cts: found [llength $divider_gates] divider gates"
  exit 1
}
set_dont_touch $divider_gates
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels

# Find the register leaves of a net's tree
# Buffers are followed down. A buffer whose net reaches a flop is a leaf, and
# the divider's gate ends the walk, so leaves behind it are left out.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Join each SRAM to the nearest register leaf
# An SRAM clock pin loads a leaf as much as about fifty flops, so each leaf
# takes one SRAM at most. Two on one leaf left its far flops at 84 ps of
# clock slew against 60.
set joined {}
set taken {}
foreach {name root} $macro_clocks {
  if {![dict exists $joined $root]} {
    dict set joined $root [tree_leaves [$block findNet $root]]
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm $macro_clock_pin]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $joined $root] {
    if {[dict exists $taken [$leaf getName]]} continue
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts "cts: no register leaf on $root for $name"
    exit 1
  }
  $clock_pin connect $best
  dict set taken [$best getName] $name
  set distance_um [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  puts [format "cts: %s on %s, %.1f um from its driver" $name [$best getName] $distance_um]
}

# Time with the built tree
# The port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_checks -path_delay min -corner fast -format slack_only
report_tns

# Repair setup and hold at both corners
repair_design
repair_timing -setup -max_utilization 75
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 78
detailed_placement
check_placement -verbose

# Measure the hold buffers
# The spares are left out of the cell area, so that the share is the one of
# the design's own cells.
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $existing [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: hold buffers %.1f um2 of %.1f um2 cell area (%.2f%%), spares of %.1f um2 left out" \
  $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] $spare_area]

# Report timing with the tree
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns
report_path_groups max
report_path_groups min
report_design_area

write_db [stage_file STAGE_OUTPUT 4_cts.odb]
