# Woodchuck-ATU functional mode

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# Find the divider by its instance, because the register clock gates use the same cell.
set divider_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_divider*]
# The divider's gate passes every other core_clk pulse, so cfg_clk is high for
# the first half of one core cycle and low for the next one and a half.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# test inputs
# Hold scan_en low, because the scan muxes and the divider's test enable are
# inactive in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the reset synchronizers are only bypassed in test.
set_case_analysis 0 [get_ports scan_mode]

# loads
set_load 4 [get_ports -filter "direction == output" rq*]
set_load 4 [get_ports -filter "direction == output" csr_*]
set_load 4 [get_ports {cfg_clk_phase scan_out*}]
set_load 10 [get_ports -filter "direction == output" wm_*]
set_load 10 [get_ports -filter "direction == output" sd_*]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are characterised at the typical corner only, so their
# delays carry 10% in place of the cells' 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# request ports
set request_inputs [get_ports -filter "direction == input" rq*]
set request_outputs [get_ports -filter "direction == output" rq*]
set_input_delay {*}$core_outside -max 333 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 333 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# walk master and shootdown port
set east_inputs [get_ports -filter "direction == input" {wm_* sd_*}]
set east_outputs [get_ports -filter "direction == output" {wm_* sd_*}]
set_input_delay {*}$core_outside -max 417 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 417 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AXI4-Lite slave
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$cfg_outside -max 833 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 833 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# cfg_clk phase
set_output_delay {*}$core_outside -max 417 [get_ports cfg_clk_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_clk_phase]

# scan chain ends
# The scan-in pins of the chain heads are still timed while scan_en is low, so
# the chain ends keep the 417 ps budget of the other south-edge port.
set_input_delay {*}$core_outside -max 417 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 417 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
# Both resets are asynchronous and carry no port budget. Bound each to one core
# cycle (833 ps) from the pin to the synchronizer clears.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
# Skip hold on the resets, because atu_reset_sync retimes their release.
set_false_path -hold -from $reset_inputs
