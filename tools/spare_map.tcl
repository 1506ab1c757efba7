# Spare logic mapping

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

# read the slow-corner RVT cells, as the spares are RVT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}

# map onto the functions that the spares can take
# Every cell is barred but the functions that a spare stands in for, so
# that each gate of the netlist can be taken by a spare.
source flow/settings.tcl
source flow/eco_settings.tcl
set mapping $::env(SPARE_MAPPING)
set spare_masters {}
foreach master [dict keys $eco_functions] {
    if {$master ni [dict get $eco_mappings $mapping]} {
        lappend spare_masters $master
    }
}
puts "spare_map: mapping $mapping onto [llength $spare_masters] functions: $spare_masters"
set_dont_use *
unset_dont_use $spare_masters
set_port_buffer -none

# build
read_rtl -top atu_spare_logic $eco_dir/spare_logic.sv
synthesize -goal area
write_netlist $eco_dir/spare_logic_$mapping.v
report_cell_usage -flat > $eco_dir/spare_logic_$mapping.txt
puts "spare_map: wrote $eco_dir/spare_logic_$mapping.v"
