# Cell share check
# usage: [SHARES_DEF=def] [SHARES_LIMITS=tcl] openroad -exit scripts/cell_shares.tcl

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
set hold_limit 7.0
set slvt_limit 25.0
if {[info exists ::env(SHARES_LIMITS)] && $::env(SHARES_LIMITS) ne ""} {
  puts "cell_shares: limits from $::env(SHARES_LIMITS)"
  source $::env(SHARES_LIMITS)
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# Taps, fillers and decaps carry no logic, so the shares leave them out.
# Hold repair names every buffer and delay cell that it adds hold<N>, so the
# hold share is found by that prefix. It also resizes a few existing buffers
# into delay cells (HB*), which keep their names. Those count too, because
# delay cells are on the dont-use list of synthesis and placement.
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

# Work out the shares
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set hold_share [expr {100.0 * $hold_area / $logic_area}]
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
set slvt_area_share [expr {100.0 * $slvt_area / $logic_area}]
set utilization [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]
puts [format "cell_shares: %d standard cells, %.1f um2, %d hold cells (%d resized), %d SLVT cells" \
  $logic_count $logic_area $hold_count $resized_count $slvt_count]
puts [format "cell_shares: core %.1f um2, macros %.1f um2, taps %.1f um2, fillers and decaps %.1f um2" \
  $core_area $macro_area $physical_area $filler_area]
puts [format "FIGURE standard_cell_area_um2 %.1f" $logic_area]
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
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts PASS
