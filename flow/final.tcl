# Final layout

source flow/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db [stage_file STAGE_INPUT 5_3_eco.odb]
source $platform_dir/setRC.tcl

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Report the final timing
# The parasitics reach the timer through the SPEF file, which is kept.
set spef_file [file rootname [stage_file STAGE_OUTPUT 6_final.odb]].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns
report_path_groups max
report_path_groups min

# Write the layout and the netlist
set output [stage_file STAGE_OUTPUT 6_final.odb]
write_db $output
write_def [file rootname $output].def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] [file rootname $output].v
