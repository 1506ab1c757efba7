# ECO layout

source flow/settings.tcl
source flow/eco_settings.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO_DIR)
read_corner_libraries
read_def $eco_dir/2_route.def
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc fail {message} {
  puts "spare_final: FAIL $message"
  exit 1
}

# Set dont-touch again
set channel [open $eco_dir/dont_touch.txt]
set flagged 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  if {$kind eq "instance"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    fail "$kind $name of the dont-touch list is not in the routed layout"
  }
  $object setDoNotTouch 1
  incr flagged
}
close $channel
puts "spare_final: dont-touch set again on $flagged cells and nets"

# Count the spares
# Every spare of the list from before the clock tree is either used, as the
# ECO stage listed it, or still free: its inputs tied within its cluster and
# its output open. The tie cells count as free while they drive only spares.
set used {}
set channel [open $eco_dir/spares_used.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set used [lindex $line 1] [lindex $line 0]
}
close $channel
set before {}
set channel [open $build_dir/spares_before_cts.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set before {*}$line
}
close $channel
set free_count 0
set faults {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name became [[$inst getMaster] getName]"
  }
  if {[dict exists $used $name]} continue
  regexp "^(${spare_prefix}\[^_\]+)_" $name match cluster
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match ${cluster}_* [[$load getInst] getName]]} {
          lappend faults "$name drives [[$load getInst] getName]"
        }
      }
    } elseif {$net eq "NULL" || ![string match ${cluster}_* [$net getName]]} {
      lappend faults "$name/[[$iterm getMTerm] getName] is off its cluster's tie nets"
    }
  }
  incr free_count
}
puts "spare_final: [dict size $before] spares, [dict size $used] used and $free_count free"
if {[dict size $used] + $free_count != [dict size $before]} {
  lappend faults "[dict size $used] used and $free_count free do not add up to [dict size $before]"
}
if {[llength $faults] > 0} {
  fail "[llength $faults] spare faults, such as [join [lrange $faults 0 4] {; }]"
}

# Time the layout
set spef_file $eco_dir/6_final.spef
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

# Time the changed paths
foreach pin {csr_rresp[1] csr_bresp[1]} {
  foreach corner {slow fast} {
    report_checks -to [get_ports $pin] -corner $corner -format full_clock_expanded -fields {cap slew fanout}
    report_checks -to [get_ports $pin] -corner $corner -path_delay min -format full_clock_expanded
  }
}
report_checks -through [get_nets eco_read_data_0] -corner slow -format full_clock_expanded
report_checks -through [get_nets eco_read_data_0] -corner fast -path_delay min -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the layout and the netlist
write_db $eco_dir/6_final.odb
file copy -force $eco_dir/2_route.def $eco_dir/6_final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $eco_dir/6_final.v
puts "spare_final: wrote $eco_dir/6_final.odb, .def and .v"
