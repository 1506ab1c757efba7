# Clock tree report
# usage: CLOCK_CORNER=slow|fast [CLOCK_DEF=def] [CLOCK_SPEF=spef] [CLOCK_LIMITS=tcl] [CLOCK_INJECT=tcl] [SPARES_USED=list]
#   openroad -exit scripts/clock_report.tcl

source flow/settings.tcl

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# Pick the corner and the inputs
set corner [setting CLOCK_CORNER ""]
if {$corner ni {slow fast}} {
  fail "CLOCK_CORNER must be slow or fast, not '$corner'"
}
set def_file [setting CLOCK_DEF $build_dir/6_final.def]
set spef_file [setting CLOCK_SPEF ""]
set report_file [setting CLOCK_REPORT $build_dir/clock_report_$corner.txt]
foreach file [list $def_file $sdc_file {*}$spef_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
puts "clock_report: $corner corner, layout $def_file"

# Set the limits
# Insertion delay is held to its limits at the slow corner only, where the
# specification measures it. Skew is held at both corners.
set skew_limit 60.0
set insertion_limit(core_clk) 380.0
set insertion_limit(cfg_clk) 450.0
set limits_file [setting CLOCK_LIMITS ""]
if {$limits_file ne ""} {
  puts "clock_report: limits from $limits_file"
  source $limits_file
}

# Read the layout at the corner
if {$corner eq "fast"} {
  set liberty_files $fast_liberty_files
}
foreach file $liberty_files {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_libraries
read_def $def_file
set inject_file [setting CLOCK_INJECT ""]
if {$inject_file ne ""} {
  puts "clock_report: kept fault from $inject_file"
  source $inject_file
}
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers $signal_wire_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $clock_wire_layer"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the internal clock delay of each macro
# A Liberty view can state it as max_clock_tree_path on its clock pin. The
# largest value of that table counts, converted from the view's time unit.
proc internal_delay {master} {
  foreach file $::liberty_files {
    if {[file tail $file] eq "$master.lib"} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
        fail "no time unit in $file"
      }
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
      set start [string first max_clock_tree_path $text]
      if {$start < 0} {
        return [list 0.0 "none stated in [file tail $file], counted as 0 ps"]
      }
      if {![regexp -start $start {cell_rise[^\{]*\{[^\}]*values\s*\(([^\)]*)\)} $text -> values]} {
        fail "max_clock_tree_path in $file has no cell_rise values"
      }
      set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
      set delay [expr {[tcl::mathfunc::max {*}$numbers] * $scale}]
      return [list $delay "[format %.1f $delay] ps from max_clock_tree_path in [file tail $file]"]
    }
  }
  fail "no Liberty view of $master"
}

# Collect the clock pins
# Clock gates are nodes of the tree, not sinks. The SRAMs are taken from the
# macros of the layout, so one that the timer does not list as a register
# still counts.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {[string match fakeram* $master] || [string match ICG* $master]} continue
  lappend flop_pins $pin
}
set sram_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set pin [sta::find_pin "[$inst getName]/clk"]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "macro [$inst getName] has no clk pin"
  }
  lappend sram_pins $pin
}
if {[llength $flop_pins] == 0 || $macro_count == 0} {
  fail "found [llength $flop_pins] flops and $macro_count macros"
}
puts "clock_report: [llength $flop_pins] flop clock pins, $macro_count SRAM clock pins"

# Find the root net of each clock
# A sink on the net of the clock source means the tree was never built.
proc source_net {source} {
  set name [get_full_name $source]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    fail "clock source $name not found in the layout"
  }
  return [[$inst findITerm [file tail $name]] getNet]
}
set clock_names {core_clk cfg_clk}
foreach clock $clock_names {
  set found [get_clocks -quiet $clock]
  if {[llength $found] != 1} {
    fail "the SDC defines no clock $clock"
  }
  set root_net($clock) [source_net [lindex [get_property $found sources] 0]]
}

# Take the early and late arrival of the rising edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at [get_full_name $pin]: [lindex [split [string trim $text] \n] 0]"
  }
  return [list $early $late]
}

# Count the sinks on each root net
# The layout escapes brackets in names and the timer does not, so both are
# compared without backslashes.
set sink_names {}
foreach pin [concat $flop_pins $sram_pins] {
  dict set sink_names [string map {\\ {}} [get_full_name $pin]] 1
}
foreach clock $clock_names {
  set on_root($clock) 0
  foreach iterm [$root_net($clock) getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $sink_names $name]} {
      incr on_root($clock)
    }
  }
}

# Sort the sinks into domains
# A pin behind the divider also sees core_clk through the gate, so cfg_clk
# wins wherever it arrives.
foreach clock $clock_names {
  set count($clock,flop) 0
  set count($clock,sram) 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set domain [get_full_name $pin] $clock
  }
}
set sinks {}
foreach kind {flop sram} pins [list $flop_pins $sram_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $domain $name]} {
      set clock [dict get $domain $name]
    } else {
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {"cfg_clk" in $clocks} {
        set clock cfg_clk
      } elseif {"core_clk" in $clocks} {
        set clock core_clk
      } else {
        fail "no clock reaches $name"
      }
    }
    incr count($clock,$kind)
    lappend sinks [list $pin $name $kind $clock]
  }
}

# Stop on an unbuilt tree
# The timer would still give a small skew on one huge net, so this fails
# before any latency is taken.
set unbuilt {}
foreach clock $clock_names {
  if {$count($clock,flop) + $count($clock,sram) == 0} {
    fail "$clock reaches no flop or SRAM"
  }
  if {$on_root($clock) > 0} {
    lappend unbuilt "$clock has no tree, $on_root($clock) sinks sit on its source net"
  }
}
if {[llength $unbuilt] > 0} {
  set channel [open $report_file w]
  puts $channel "Clock report, $corner corner"
  puts $channel ""
  puts $channel "Layout: $def_file"
  puts $channel ""
  puts $channel "Result: FAIL"
  foreach line $unbuilt {
    puts $channel "  $line"
  }
  close $channel
  puts "clock_report: wrote $report_file"
  fail [join $unbuilt ", "]
}

# Measure every sink
# The SDC drives core_clk from an outside buffer, whose delay lands on the
# port. That delay is taken off, so every latency starts at the port.
lassign [arrival [get_ports core_clk] core_clk] port_early port_arrival
set sram_rows {}
foreach sink $sinks {
  lassign $sink pin name kind clock
  lassign [arrival $pin $clock] early late
  set latency [expr {$late - $port_arrival}]
  dict set middle $name [expr {($early + $late) / 2 - ($port_early + $port_arrival) / 2}]
  dict set sink_latency $name $latency
  if {$kind eq "sram"} {
    set master [[[$pin instance] cell] name]
    if {![info exists internal($master)]} {
      set internal($master) [internal_delay $master]
    }
    set pin_latency $latency
    set latency [expr {$latency + [lindex $internal($master) 0]}]
    lappend sram_rows [list [get_full_name [$pin instance]] $master $clock $pin_latency \
      [lindex $internal($master) 0] $latency]
  }
  foreach group [list $clock between] {
    if {![info exists low($group)] || $latency < $low($group)} {
      set low($group) $latency
      set low_pin($group) $name
    }
    if {![info exists high($group)] || $latency > $high($group)} {
      set high($group) $latency
      set high_pin($group) $name
    }
  }
}

# Find the clock gates and the flops behind them
# A gate's fanout is the flop clock pins that its output reaches through
# buffers. A flop behind a gate other than the divider is a gated endpoint.
proc gate_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gate_sinks $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc pin_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay]
  if {[llength $ends] == 0} {
    fail "no $delay path to the gate enable [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}
set gate_rows {}
set gated_sinks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    fail "clock gate $name drives nothing"
  }
  set behind [gate_sinks $output]
  set clocks [lmap found [get_property [sta::find_pin "$name/CLK"] clocks] {get_name $found}]
  set clock [expr {"cfg_clk" in $clocks ? "cfg_clk" : "core_clk"}]
  set setup [pin_slack [sta::find_pin "$name/ENA"] max]
  set hold [pin_slack [sta::find_pin "$name/ENA"] min]
  set slew [get_property [sta::find_pin "$name/GCLK"] slew_max]
  set sink_slew 0.0
  foreach pin_name $behind {
    set sink_slew [expr {max($sink_slew, [get_property [sta::find_pin $pin_name] slew_max])}]
  }
  set divider [string match $divider_gate_name [string map {\\ {}} $name]]
  if {!$divider} {
    foreach pin_name $behind {
      dict set gated_sinks [string map {\\ {}} $pin_name] $clock
    }
  }
  lappend gate_rows [list [string map {\\ {}} $name] [[$inst getMaster] getName] $clock [llength $behind] \
    $setup $hold $slew $sink_slew]
}
if {[llength $gate_rows] == 0} {
  fail "the layout has no clock gate"
}
foreach clock $clock_names {
  set gated_count($clock) 0
}
dict for {pin_name clock} $gated_sinks {
  if {![dict exists $sink_latency $pin_name]} {
    fail "gated endpoint $pin_name is no measured sink"
  }
  set value [dict get $sink_latency $pin_name]
  incr gated_count($clock)
  if {$gated_count($clock) == 1 || $value < $gated_low($clock)} {
    set gated_low($clock) $value
  }
  if {$gated_count($clock) == 1 || $value > $gated_high($clock)} {
    set gated_high($clock) $value
  }
}

# Find the spare flops among the sinks
# Every spare flop must be a sink of the ungated core_clk tree, so that a
# fix that takes one into the logic changes no clock sink. A spare that an
# ECO took into the logic, named in the second column of the used list,
# counts with the design's flops.
set used_spares {}
set used_file [setting SPARES_USED ""]
if {$used_file ne ""} {
  if {![file exists $used_file]} {
    fail "missing $used_file"
  }
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] < 2 || [string match #* $line]} continue
    dict set used_spares [lindex $line 1] 1
  }
  close $channel
  puts "clock_report: [dict size $used_spares] used spares from $used_file"
}
set spare_layout 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
      && ![dict exists $used_spares [$inst getName]]} {
    incr spare_layout
  }
}
set spare_sinks 0
set spare_faults {}
foreach sink $sinks {
  lassign $sink pin name kind clock
  if {$kind ne "flop" || ![string match $spare_prefix* $name]} continue
  if {[dict exists $used_spares [file dirname $name]]} continue
  incr spare_sinks
  set latency [dict get $sink_latency $name]
  if {$spare_sinks == 1 || $latency < $spare_low} {
    set spare_low $latency
  }
  if {$spare_sinks == 1 || $latency > $spare_high} {
    set spare_high $latency
  }
  if {$clock ne "core_clk"} {
    lappend spare_faults "spare flop $name is clocked by $clock"
  } elseif {[dict exists $gated_sinks $name]} {
    lappend spare_faults "spare flop $name is behind a clock gate"
  }
}
if {$spare_layout == 0} {
  fail "the layout has no spare flop"
}
if {$spare_sinks == 0} {
  set spare_low 0.0
  set spare_high 0.0
}
if {$spare_sinks != $spare_layout} {
  lappend spare_faults "$spare_sinks of the $spare_layout spare flops are clock sinks"
}

# Find the registers on port paths
# Resets, scan controls and the clock carry no port budget.
set unbudgeted {core_clk core_rst_n cfg_rst_n scan_en scan_mode}
set budget_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $unbudgeted} continue
  set port
}]
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}

# Measure the port timing reference
# The port budgets count from the mean clock arrival at the registers, taken
# midway between early and late as the SDC takes it. Macros and clock gates
# are no part of that mean. The arrival at the core_clk port is taken off.
if {[info commands mean_clock_arrival] eq ""} {
  fail "the SDC did not define mean_clock_arrival"
}
set port_middle [expr {($port_early + $port_arrival) / 2}]
foreach clock $clock_names {
  set reference($clock) [expr {[mean_clock_arrival $clock] - $port_middle}]
  set port_count($clock) 0
  foreach sink $sinks {
    lassign $sink pin name kind sink_clock
    if {$sink_clock ne $clock || $kind ne "flop"} continue
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set value [dict get $middle $name]
    incr port_count($clock)
    if {$port_count($clock) == 1 || $value < $port_low($clock)} {
      set port_low($clock) $value
    }
    if {$port_count($clock) == 1 || $value > $port_high($clock)} {
      set port_high($clock) $value
    }
  }
  if {$port_count($clock) == 0} {
    fail "no register of $clock lies on a port path"
  }
}

# Check the figures
set failures $spare_faults
foreach group [concat $clock_names between] {
  set skew($group) [expr {$high($group) - $low($group)}]
  if {$skew($group) > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.1f ps" $group $skew($group) $skew_limit]
  }
}
foreach row $gate_rows {
  lassign $row name master clock fanout setup hold
  if {$setup < 0 || $hold < 0} {
    lappend failures [format "clock gate %s enable slack %.1f ps setup, %.1f ps hold" $name $setup $hold]
  }
}
foreach clock $clock_names {
  if {$corner eq "slow" && $high($clock) > $insertion_limit($clock)} {
    lappend failures [format "%s insertion delay %.1f ps over %.1f ps" $clock $high($clock) \
      $insertion_limit($clock)]
  }
}

# Write the report
set channel [open $report_file w]
puts $channel "Clock report, $corner corner"
puts $channel ""
puts $channel "Layout: $def_file"
puts $channel "Parasitics: $parasitics"
puts $channel "Latency is the late arrival of the rising edge after the core_clk port, with the"
puts $channel "derates of the functional SDC, in ps. The arrival at the port itself"
puts $channel [format "(%.1f ps, the outside driver) is taken off. An SRAM counts its internal clock delay." $port_arrival]
puts $channel ""
puts $channel "Internal clock delay of the macros"
foreach master [lsort [array names internal]] {
  puts $channel [format "  %-18s %s" $master [lindex $internal($master) 1]]
}
puts $channel ""
puts $channel "Insertion delay at each SRAM"
puts $channel [format "  %-50s %-16s %-9s %8s %8s %9s" instance master clock pin internal insertion]
foreach row [lsort -index 0 $sram_rows] {
  lassign $row instance master clock pin_latency delay latency
  puts $channel [format "  %-50s %-16s %-9s %8.1f %8.1f %9.1f" $instance $master $clock $pin_latency \
    $delay $latency]
}
puts $channel ""
puts $channel "Skew by domain"
puts $channel [format "  %-9s %6s %6s %9s %9s %7s %11s %16s" domain flops SRAMs earliest latest skew \
  "skew limit" "insertion limit"]
foreach group [concat $clock_names between] {
  if {$group eq "between"} {
    set flops [expr {$count(core_clk,flop) + $count(cfg_clk,flop)}]
    set srams [expr {$count(core_clk,sram) + $count(cfg_clk,sram)}]
    set insertion_text -
  } else {
    set flops $count($group,flop)
    set srams $count($group,sram)
    set insertion_text [expr {$corner eq "slow" ? [format %.1f $insertion_limit($group)] : "-"}]
  }
  puts $channel [format "  %-9s %6d %6d %9.1f %9.1f %7.1f %11.1f %16s" $group $flops $srams \
    $low($group) $high($group) $skew($group) $skew_limit $insertion_text]
}
puts $channel ""
puts $channel "Gated endpoints"
puts $channel "Flops behind a register clock gate, against the whole domain above."
puts $channel [format "  %-9s %6s %9s %9s %7s" domain flops earliest latest skew]
foreach clock $clock_names {
  if {$gated_count($clock) == 0} {
    puts $channel [format "  %-9s %6d %9s %9s %7s" $clock 0 - - -]
    continue
  }
  puts $channel [format "  %-9s %6d %9.1f %9.1f %7.1f" $clock $gated_count($clock) $gated_low($clock) \
    $gated_high($clock) [expr {$gated_high($clock) - $gated_low($clock)}]]
}
puts $channel ""
puts $channel "Spare flops"
puts $channel "Sinks of the ungated core_clk tree, outside the scan chains."
puts $channel [format "  %-9s %6s %9s %9s" domain flops earliest latest]
puts $channel [format "  %-9s %6d %9.1f %9.1f" core_clk $spare_sinks $spare_low $spare_high]
puts $channel ""
puts $channel "Clock gates"
puts $channel "Fanout counts the flop clock pins behind the gate. Slack is that of the timer's"
puts $channel "clock-gating checks at the enable pin. Slew is the worst at the gate output and at"
puts $channel "the flops behind it."
puts $channel [format "  %-62s %-10s %-8s %6s %8s %8s %8s %8s" gate cell clock fanout setup hold \
  "out slew" "pin slew"]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row name master clock fanout setup hold slew sink_slew
  puts $channel [format "  %-62s %-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $name [string range $master 0 9] \
    $clock $fanout $setup $hold $slew $sink_slew]
}
puts $channel ""
puts $channel "Port timing reference"
puts $channel "The port budgets count from the mean clock arrival at the registers (midway between"
puts $channel "early and late, macros and clock gates left out), here after the core_clk port."
puts $channel "The neighbours time their side of each port with this latency at this corner."
puts $channel [format "  %-9s %15s %15s %9s %9s" domain "mean latency" "port registers" earliest latest]
foreach clock $clock_names {
  puts $channel [format "  %-9s %15.1f %15d %9.1f %9.1f" $clock $reference($clock) $port_count($clock) \
    $port_low($clock) $port_high($clock)]
}
puts $channel ""
puts $channel "Earliest and latest pins"
foreach group [concat $clock_names between] {
  puts $channel [format "  %-9s %s (%.1f), %s (%.1f)" $group $low_pin($group) $low($group) \
    $high_pin($group) $high($group)]
}
puts $channel ""
if {[llength $failures] == 0} {
  puts $channel "Result: PASS"
} else {
  puts $channel "Result: FAIL"
  foreach failure $failures {
    puts $channel "  $failure"
  }
}
close $channel
puts "clock_report: wrote $report_file"

# Print the figures
foreach clock $clock_names {
  set short [lindex [split $clock _] 0]
  puts [format "FIGURE clock_%s_%s_insertion_ps %.1f" $corner $short $high($clock)]
  puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $corner $short $skew($clock)]
}
puts [format "FIGURE clock_%s_between_skew_ps %.1f" $corner $skew(between)]
puts [format "FIGURE clock_%s_spare_flop_sinks %d" $corner $spare_sinks]
foreach clock $clock_names {
  set short [lindex [split $clock _] 0]
  puts [format "FIGURE clock_%s_%s_mean_latency_ps %.1f" $corner $short $reference($clock)]
}
set gate_setups [lmap row $gate_rows {lindex $row 4}]
set gate_holds [lmap row $gate_rows {lindex $row 5}]
set gate_slews [lmap row $gate_rows {lindex $row 7}]
puts [format "FIGURE clock_%s_gates %d" $corner [llength $gate_rows]]
puts [format "FIGURE clock_%s_gate_setup_slack_ps %.1f" $corner [tcl::mathfunc::min {*}$gate_setups]]
puts [format "FIGURE clock_%s_gate_hold_slack_ps %.1f" $corner [tcl::mathfunc::min {*}$gate_holds]]
puts [format "FIGURE clock_%s_gate_pin_slew_ps %.1f" $corner [tcl::mathfunc::max {*}$gate_slews]]
set sram_latencies [lmap row $sram_rows {lindex $row 5}]
puts [format "FIGURE clock_%s_sram_insertion_min_ps %.1f" $corner [tcl::mathfunc::min {*}$sram_latencies]]
puts [format "FIGURE clock_%s_sram_insertion_max_ps %.1f" $corner [tcl::mathfunc::max {*}$sram_latencies]]
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts PASS
