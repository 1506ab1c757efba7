# Global route

source flow/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db [stage_file STAGE_INPUT 4_cts.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route the signals
# The reduction leaves room on every layer for the detailed router's vias
# and for the nets that repair will touch below.
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
file mkdir $build_dir/reports
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Check antennas
# The technology LEF states no antenna rules, so this is expected to find
# nothing, and the kit has no diode cell to repair with.
check_antennas

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_checks -path_delay min -corner fast -format slack_only
report_tns

# Repair on the global routes
# Each repair is followed by legalization and an incremental route, so that
# the new and moved cells are routed before timing is read again.
# The slew margin covers the difference between the global-route estimate
# and the extracted wires, which left a hold buffer 11 ps over its slew
# limit at sign-off.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -max_utilization 78
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report timing after repair
estimate_parasitics -global_routing
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns
report_path_groups max
report_path_groups min
report_design_area

# Stop before detailed routing on a far miss
# The route itself stops on overflow. Setup or hold missed by more than
# about 5% of the period is left to the RTL or the floorplan, not to the
# routed ECO.
set far_setup [find_timing_paths -path_delay max -slack_max $route_slack_limit -group_path_count 1]
set far_hold [find_timing_paths -path_delay min -slack_max $route_slack_limit -group_path_count 1]
if {[llength $far_setup] > 0 || [llength $far_hold] > 0} {
  puts "global_route: timing is missed by more than [expr {-$route_slack_limit}] ps, so detailed routing is not started"
  exit 1
}

write_db [stage_file STAGE_OUTPUT 5_1_grt.odb]
