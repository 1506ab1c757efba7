# Woodchuck-ATU scan shift mode

# core_clk
# With scan_en high the divider's gate is open, so cfg_clk is core_clk itself
# and needs no clock of its own.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test inputs
# Hold scan_en high, because every flop loads its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, because the reset synchronizers are bypassed in test.
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains
set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# functional ports
# These keep the share of the period that their functional budgets take:
# 40% on the request ports and 50% on the others.

# request ports
set request_inputs [get_ports -filter "direction == input" rq*]
set request_outputs [get_ports -filter "direction == output" rq*]
set_input_delay {*}$core_outside -max 4000 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 4000 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# walk master and shootdown port
set east_inputs [get_ports -filter "direction == input" {wm_* sd_*}]
set east_outputs [get_ports -filter "direction == output" {wm_* sd_*}]
set_input_delay {*}$core_outside -max 5000 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 5000 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AXI4-Lite slave
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$core_outside -max 5000 $csr_inputs
set_input_delay {*}$core_outside -min 0 $csr_inputs
set_output_delay {*}$core_outside -max 5000 $csr_outputs
set_output_delay {*}$core_outside -min 0 $csr_outputs

# cfg_clk phase
set_output_delay {*}$core_outside -max 5000 [get_ports cfg_clk_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_clk_phase]

# resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
# The resets stay asynchronous in test and carry no port budget. Bound each to
# one shift cycle (10 ns) from the pin to the flops it reaches.
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
# Skip hold on the resets, because they are held still while the chains shift.
set_false_path -hold -from $reset_inputs
