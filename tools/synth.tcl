# Woodchuck-ATU synthesis

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# read the slow-corner cells
puts "synthesis: reading the $::env(VT_FLAVOURS) cells"
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour $::env(VT_FLAVOURS) {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
        set name [string map [list * ${flavour}_SS_nldm] $group]
        read_liberty $lib_dir/asap7sc7p5t_$name.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# read the SRAM views last, as their time unit is ns
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# read the layout views
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef

# bar cells that layout or scan cannot take
# The scan swap after the floorplan needs a scan twin for every flop, so
# DFFHQx4 and DFFLQx4 (Q output only) and the latches are barred. The small
# xp and x1p cells follow the platform's own list, and scan flops come only
# from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# count port budgets from the registers' clock
# The port delays of the SDC count from the mean clock arrival at the
# registers once the tree is built, so the depth of the tree must not be
# charged to the paths at the ports.
set_layout_estimate -figures {latency 0 latency_growth 0}

# keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL
read_rtl -top atu -parameter BANKS=$::env(BANKS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# keep the divider's clock gate
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# build
puts "synthesis: building atu with BANKS=$::env(BANKS)"
synthesize -stages $build_dir/synth_stages

# write the netlist
puts "synthesis: writing $build_dir/1_synth.v"
write_netlist $build_dir/1_synth.v
write_register_record $build_dir/synth_registers.tsv

# report
report_results > $report_dir/synth_results.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_self_check > $report_dir/synth_self_check.txt

# count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        dict incr counts $tag
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [open $report_dir/synth_vt.txt w]
puts $summary "cells $total"
dict for {tag count} $counts {
    puts $summary "$tag $count"
}
puts $summary [format "slvt_share_pct %.1f" $share]
close $summary
puts [format "synthesis: %d cells, SLVT %.1f%%" $total $share]
