# Hand-off views

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read one corner only
# With both corners loaded the fast model takes the slow clock-to-output, so
# each corner is written in a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$corner eq "slow"} {
  set corner_libraries $liberty_files
} else {
  set corner_libraries $fast_liberty_files
}
foreach liberty $corner_libraries {
  read_liberty $liberty
}
read_db [stage_file STAGE_INPUT 6_final.odb]
read_spef [file rootname [stage_file STAGE_INPUT 6_final.odb]].spef

# Time against the constraints without input drivers
# The driving cells model the neighbours, which the endpoint times itself.
set ::clock_tree_built 1
read_sdc $handoff_dir/atu_func_model.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name atu_$corner $handoff_dir/atu_$corner.lib
puts "handoff: wrote $handoff_dir/atu_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef $handoff_dir/atu.lef
  puts "handoff: wrote $handoff_dir/atu.lef"
}
