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

# Hold the spares to the list from before the clock tree
# Every spare must survive repair, the tree, routing, the ECO and fill with
# its master. The combinational spares and tie cells stay dont-touch, and
# the flops hang on a leaf of the core_clk tree.
set block [ord::get_db_block]
set before_file $build_dir/spares_before_cts.txt
if {![file exists $before_file]} {
  puts "final: no spare list $before_file"
  exit 1
}
set before {}
set channel [open $before_file]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set before {*}$line
}
close $channel
set clock_port_net [[$block findBTerm core_clk] getNet]
set final_count 0
set spare_faults {}
set tree_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} continue
  incr final_count
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend spare_faults "$name is new"
  } elseif {[dict get $before $name] ne $master} {
    lappend spare_faults "$name became $master"
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    if {![$inst isDoNotTouch]} {
      lappend spare_faults "$name lost dont-touch"
    }
  } elseif {[$clock getNet] eq "NULL" || [$clock getNet] eq $clock_port_net} {
    lappend spare_faults "$name is on no leaf of the clock tree"
  } else {
    incr tree_flops
  }
}
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend spare_faults "$name is gone"
  }
}
puts "final: [dict size $before] spares before the clock tree, $final_count in the final layout, $tree_flops spare flops on leaves of the tree"
if {[llength $spare_faults] > 0} {
  puts "final: [llength $spare_faults] spare faults, such as [join [lrange $spare_faults 0 4] {; }]"
  exit 1
}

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
