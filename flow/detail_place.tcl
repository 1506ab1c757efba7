# Detailed placement

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 3_3_spares.odb]
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -]

# Repair slew, load and fanout
# The scan enable tree is kept as stitched, so that functional repair, which
# holds scan_en low, leaves its buffers alone.
set_dont_touch [get_nets -hierarchical scan_en_tree_*]
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Report timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_path_groups max

# Repair setup with ideal clocks
repair_timing -setup -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_path_groups max
foreach clock {core_clk cfg_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout}
}
report_design_area

# Hold the spares in their clusters
# Once legalized, the spares keep their places through every later stage.
# Left free, the legalizations after the clock tree and the routed repairs
# carried some of them up to 36 um from their cluster points.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "detail_place: $held spares held in place"

set output [stage_file STAGE_OUTPUT 3_place.odb]
write_db $output
write_def [file rootname $output].def
