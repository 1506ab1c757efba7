# Cell share check
# usage: [SHARES_DEF=def] [SHARES_LIMITS=tcl] [SPARES_USED=list] openroad -exit scripts/cell_shares.tcl

source flow/settings.tcl

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

# Pick the layout
set def_file $build_dir/6_final.def
if {[info exists ::env(SHARES_DEF)] && $::env(SHARES_DEF) ne ""} {
  set def_file $::env(SHARES_DEF)
}
if {![file exists $def_file]} {
  fail "missing $def_file"
}
puts "cell_shares: layout $def_file"

# Set the limits
# The spares must stay under half a percent of the placed cells and of
# their area (specification, Spare cells).
set hold_limit 7.0
set slvt_limit 25.0
set spare_limit 0.5
if {[info exists ::env(SHARES_LIMITS)] && $::env(SHARES_LIMITS) ne ""} {
  puts "cell_shares: limits from $::env(SHARES_LIMITS)"
  source $::env(SHARES_LIMITS)
}

# Read the list of used spares
# A spare that an ECO took into the logic serves the function, so it counts
# with the design's cells and not with the reserve. The list names it in
# its second column.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    fail "missing $::env(SPARES_USED)"
  }
  set channel [open $::env(SPARES_USED)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] < 2 || [string match #* $line]} continue
    dict set used_spares [lindex $line 1] 0
  }
  close $channel
  puts "cell_shares: [dict size $used_spares] used spares from $::env(SPARES_USED)"
}

# Read the layout at the slow corner
# The extracted parasitics beside the layout are read when they exist.
read_libraries
read_def $def_file
set spef_file [file rootname $def_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "cell_shares: parasitics $spef_file"
} else {
  puts "cell_shares: no parasitics beside the layout, so the wires are left out of the power"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# Taps, fillers and decaps carry no logic, so the shares leave them out.
# The spares are found by their prefix and counted apart, so that the hold
# and SLVT shares are those of the design's own cells.
# Hold repair names every buffer and delay cell that it adds hold<N>, so the
# hold share is found by that prefix. It also resizes a few existing buffers
# into delay cells (HB*), which keep their names. Those count too, because
# delay cells are on the dont-use list of synthesis and placement.
set spare_count 0
set spare_area 0.0
set spares {}
set logic_count 0
set logic_area 0.0
set physical_area 0.0
set filler_area 0.0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set slvt_area 0.0
set resized_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    set filler_area [expr {$filler_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  if {![string match *_ASAP7_75t_* $name]} {
    fail "instance [$inst getName] has an unknown master $name"
  }
  if {[dict exists $used_spares [$inst getName]]} {
    dict set used_spares [$inst getName] 1
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    lappend spares [$inst getName]
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  set repair_name [regexp {^hold[0-9]+$} [$inst getName]]
  if {$repair_name || [string match HB* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {!$repair_name} {
      incr resized_count
    }
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$logic_count == 0} {
  fail "no standard cells in $def_file"
}

if {$spare_count == 0} {
  fail "no spares named $spare_prefix* in $def_file"
}
set absent [dict keys [dict filter $used_spares value 0]]
if {[llength $absent] > 0} {
  fail "[llength $absent] used spares are not in $def_file, such as [lindex $absent 0]"
}

# Add up the power of the spares and of the whole layout
# The power is OpenSTA's at the slow corner, with the clocks of the
# functional SDC and the timer's default activity on the inputs, not a
# workload. Macros and physical cells are in the total.
set scene [sta::cmd_scene]
set spare_leakage 0.0
set spare_power 0.0
foreach name $spares {
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
  set spare_leakage [expr {$spare_leakage + $leakage}]
  set spare_power [expr {$spare_power + $total}]
}
lassign [sta::design_power $scene] design_internal design_switching design_leakage design_power
if {$design_power <= 0 || $design_leakage <= 0} {
  fail "the timer gives no power for $def_file"
}

# Work out the shares
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set hold_share [expr {100.0 * $hold_area / $logic_area}]
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
set slvt_area_share [expr {100.0 * $slvt_area / $logic_area}]
set placed_count [expr {$logic_count + $spare_count}]
set placed_area [expr {$logic_area + $spare_area}]
set spare_count_share [expr {100.0 * $spare_count / $placed_count}]
set spare_area_share [expr {100.0 * $spare_area / $placed_area}]
set spare_leakage_share [expr {100.0 * $spare_leakage / $design_leakage}]
set spare_power_share [expr {100.0 * $spare_power / $design_power}]
set utilization [expr {100.0 * ($placed_area + $physical_area + $macro_area) / $core_area}]
puts [format "cell_shares: %d placed standard cells with the spares, %d without, %.1f um2 with, %.1f um2 without" \
  $placed_count $logic_count $placed_area $logic_area]
puts [format "cell_shares: %d spares of %.1f um2, %.3f uW leakage and %.1f uW in all, of %.1f uW leakage and %.1f mW in all" \
  $spare_count $spare_area [expr {$spare_leakage * 1e6}] [expr {$spare_power * 1e6}] \
  [expr {$design_leakage * 1e6}] [expr {$design_power * 1e3}]]
if {[dict size $used_spares] > 0} {
  puts "cell_shares: the [dict size $used_spares] used spares count with the design's cells"
}
puts [format "cell_shares: without the spares, %d hold cells (%d resized) and %d SLVT cells" \
  $hold_count $resized_count $slvt_count]
puts [format "cell_shares: core %.1f um2, macros %.1f um2, taps %.1f um2, fillers and decaps %.1f um2" \
  $core_area $macro_area $physical_area $filler_area]
puts [format "FIGURE placed_cells %d" $placed_count]
puts [format "FIGURE placed_cells_without_spares %d" $logic_count]
puts [format "FIGURE spare_cells %d" $spare_count]
if {[dict size $used_spares] > 0} {
  puts [format "FIGURE spare_cells_used %d" [dict size $used_spares]]
}
puts [format "FIGURE spare_cell_share_pct %.3f" $spare_count_share]
puts [format "FIGURE spare_area_share_pct %.3f" $spare_area_share]
puts [format "FIGURE spare_leakage_share_pct %.3f" $spare_leakage_share]
puts [format "FIGURE spare_power_share_pct %.3f" $spare_power_share]
puts [format "FIGURE standard_cell_area_um2 %.1f" $placed_area]
puts [format "FIGURE standard_cell_area_without_spares_um2 %.1f" $logic_area]
puts [format "FIGURE hold_buffer_area_um2 %.1f" $hold_area]
puts [format "FIGURE hold_buffer_share_pct %.2f" $hold_share]
puts [format "FIGURE slvt_cell_share_pct %.2f" $slvt_share]
puts [format "FIGURE slvt_area_share_pct %.2f" $slvt_area_share]
puts [format "FIGURE placed_utilization_pct %.2f" $utilization]

# Check the limits
set failures {}
if {$hold_share >= $hold_limit} {
  lappend failures [format "hold buffers %.2f%% of cell area, limit under %.1f%%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT %.2f%% of cells, limit %.1f%%" $slvt_share $slvt_limit]
}
if {$spare_count_share >= $spare_limit || $spare_area_share >= $spare_limit} {
  lappend failures [format "spares %.3f%% of the placed cells and %.3f%% of their area, limit under %.1f%%" \
    $spare_count_share $spare_area_share $spare_limit]
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts PASS
