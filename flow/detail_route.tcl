# Detailed route

source flow/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db [stage_file STAGE_INPUT 5_1_grt.odb]
source $platform_dir/setRC.tcl

# Route on the tracks
file mkdir $build_dir/reports
set drc_report $build_dir/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed 1 -verbose 1

# Count the violations left
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "detail_route: $violations violations left"

# Report timing on the extracted wires
# Extraction refuses a layout with shorts. The database is still written, so
# that the ECO stage can route it again. The SDC is read after extraction,
# so that the port budgets count from the clock arrivals of the extracted
# tree, as at sign-off.
# The parasitics reach the timer through a SPEF file.
set spef_file [file rootname [stage_file STAGE_OUTPUT 5_2_route.odb]].spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "detail_route: no timing, extraction refused the layout: $message"
} else {
  write_spef $spef_file
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  report_clock_skew -setup
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -corner fast -format slack_only
  report_tns
  report_path_groups max
  report_path_groups min
}
report_design_area

write_db [stage_file STAGE_OUTPUT 5_2_route.odb]
