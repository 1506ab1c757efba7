# Routed timing ECO

source flow/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db [stage_file STAGE_INPUT 5_2_route.odb]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Time the routed layout
# Extraction refuses a layout with shorts, which is then routed once more.
# The parasitics reach the timer through a SPEF file. The SDC is read after
# them, so that the port budgets count from the clock arrivals of the
# extracted tree, as at sign-off.
set spef_file [file rootname [stage_file STAGE_OUTPUT 5_3_eco.odb]].spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "eco: extraction refused the layout, so it is routed again: $message"
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -or_seed 1 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer the ports that the repairs left bare
# Placement keeps the net between each port and its buffer from the
# repairs, so no port should be bare here. The stage reports each one that
# is, and buffers it, since every port must meet a buffer or an inverter.
# The inputs under case analysis keep their trees, as at placement.
set case_ports {scan_en scan_mode}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $case_ports || $net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set first_master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [$first_master getName]]} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name port_buffer -net_name port_buffer
  lappend port_nets $net
  puts "eco: port [$bterm getName] meets [llength $iterms] pins with no buffer, so it gets one"
}
puts "eco: [llength $port_nets] bare ports"
if {$port_nets ne {}} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {![string match port_buffer* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -congestion_iterations 100
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -or_seed 1 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  report_worst_slack -max
  report_worst_slack -min
}

# Repair in rounds
# A round repairs on the extracted wires, legalizes, frees the wires of every
# cell that moved or changed, and routes those nets again. It stops once
# hold is met at both corners and setup with the ECO's margin.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_failures [llength [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1]]
  set hold_failures [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1]]
  set slew_failures [sta::max_slew_violation_count]
  set cap_failures [sta::max_capacitance_violation_count]
  puts "eco: $setup_failures setup under the margin, $hold_failures hold, $slew_failures slew and $cap_failures capacitance failures"
  if {$setup_failures == 0 && $hold_failures == 0 && $slew_failures == 0 && $cap_failures == 0} {
    puts "eco: timing met before round $round"
    break
  }
  puts "eco: round $round"

  # Note where every cell stands
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair and legalize
  repair_design
  if {$setup_failures > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 80
  }
  if {$hold_failures > 0} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization 82
  }
  detailed_placement

  # Free the wires of changed cells
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $freed [$net getName]]} continue
      dict set freed [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: round $round frees the wires of [dict size $freed] nets"

  # Route the changes
  # The global route gives guides to every net, and the detailed router keeps
  # the wires that are still sound.
  global_route -congestion_iterations 100
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -or_seed 1 -verbose 1

  # Time the round
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Report the routed timing
report_clock_skew -setup
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_path_groups max
report_path_groups min
report_design_area

write_db [stage_file STAGE_OUTPUT 5_3_eco.odb]
