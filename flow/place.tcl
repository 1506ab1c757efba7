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

# Place timing-driven with ideal clocks
global_placement -timing_driven -density $placement_density

# Report the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db [stage_file STAGE_OUTPUT 3_1_place.odb]
