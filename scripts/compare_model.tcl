# Timing model against the routed layout
# usage: MODEL_CORNER=slow|fast MODEL_SIDE=routed|model [MODEL_LIB=lib] [MODEL_REPORT=file] sta -exit scripts/compare_model.tcl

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

# Pick the corner, the side and the inputs
set corner [setting MODEL_CORNER ""]
set side [setting MODEL_SIDE ""]
if {$corner ni {slow fast} || $side ni {routed model}} {
  fail "MODEL_CORNER must be slow or fast and MODEL_SIDE routed or model"
}
set handoff_dir $build_dir/handoff
set netlist [setting MODEL_NETLIST $build_dir/6_final.v]
set spef_file [setting MODEL_SPEF $handoff_dir/atu_$corner.spef]
set model_sdc $handoff_dir/atu_func_model.sdc
set model_lib [setting MODEL_LIB $handoff_dir/atu_$corner.lib]
set figure_file $handoff_dir/model_figures_${corner}.tsv
set report_file [setting MODEL_REPORT $handoff_dir/model_compare_$corner.txt]

# Set the limits
# A figure of the model may be pessimistic by the difference between the two
# timers' wire delays on the longest port nets, but never optimistic by more
# than rounding.
set optimism_limit 2.0
set pessimism_limit 25.0
foreach file [list $netlist $model_sdc {*}[expr {$side eq "routed" ? $spef_file : $model_lib}]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
puts "compare_model: $side side at the $corner corner"

# Read the port list of the netlist
# The declarations stand in the module header, ahead of the first wire.
set channel [open $netlist]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
if {[llength $declarations] == 0} {
  fail "no port declarations in $netlist"
}

# Read the design of this side
# The routed side is the flat netlist with the extracted parasitics. The model
# side is one instance of the timing model in a wrapper with the same ports.
if {$side eq "routed"} {
  if {$corner eq "fast"} {
    set liberty_files $fast_liberty_files
  }
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  read_verilog $netlist
  link_design atu
  read_spef $spef_file
} else {
  set wrapper_file $handoff_dir/model_wrapper.v
  set channel [open $wrapper_file w]
  puts $channel "module atu_wrapper ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
  foreach entry $declarations {
    lassign $entry direction range name
    puts $channel "  $direction [string trim "$range $name"];"
  }
  puts $channel "  atu u_atu ([join [lmap entry $declarations {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $model_lib
  read_verilog $wrapper_file
  link_design atu_wrapper
}

# Constrain both sides alike
# The routed side reads the model's own SDC, so clocks, derates and loads are
# those that the model was written with. Uncertainty is left out and every
# port delay is zero on core_clk, so that each figure counts from the core_clk
# pin as the model's arcs do. On cfg_clk an input delay would count from the
# divider's output instead. The model side
# takes the clock, the loads and the derates that apply to every cell, as the
# top applies its own. The model's clock-to-output arcs are written without
# derates and take them there, while its setup and hold figures already hold
# them, and the timer derates no check.
if {$side eq "routed"} {
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
} else {
  create_clock -name core_clk -period 833 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set channel [open $model_sdc]
  foreach line [split [read $channel] \n] {
    if {[string match set_load* $line] || ([string match set_timing_derate* $line] && ![string match {*\[*} $line])} {
      puts "compare_model: $line"
      eval $line
    }
  }
  close $channel
}
set unbudgeted {core_clk core_rst_n cfg_rst_n scan_en scan_mode}
set inputs {}
set outputs {}
foreach entry $declarations {
  lassign $entry direction range name
  if {$name in $unbudgeted} continue
  set pattern [expr {$range eq "" ? $name : "$name\[*\]"}]
  foreach port [get_ports $pattern] {
    if {$direction eq "input"} {
      set_input_delay 0 -clock core_clk $port
      lappend inputs $port
    } else {
      set_output_delay 0 -clock core_clk $port
      lappend outputs $port
    }
  }
}
puts "compare_model: [llength $inputs] inputs, [llength $outputs] outputs"

# Take the figures of one path
# Setup and hold count from the capturing clock edge at the core_clk pin,
# clock to output from the launching edge. Every rising edge of cfg_clk is a
# core_clk edge, so a setup path spans one core_clk period and a hold path
# none, whichever clock captures it.
set core_period [[lindex [get_clocks core_clk] 0] period]
proc figure {kind path} {
  set arrival [$path data_arrival_time]
  set required [$path data_required_time]
  switch $kind {
    setup {
      return [expr {$arrival - $required + $::core_period}]
    }
    hold {
      return [expr {$required - $arrival}]
    }
    output_max {
      return [expr {$arrival - $required + $::core_period}]
    }
    output_min {
      return [expr {$arrival - $required}]
    }
  }
}

# Measure every port
set figures {}
foreach port $inputs {
  foreach kind {setup hold} delay {max min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} continue
    dict set figures "[get_full_name $port] $kind" [expr {[figure $kind [lindex $paths 0]] * 1e12}]
  }
}
foreach port $outputs {
  foreach kind {output_max output_min} delay {max min} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} continue
    dict set figures "[get_full_name $port] $kind" [expr {[figure $kind [lindex $paths 0]] * 1e12}]
  }
}
puts "compare_model: [dict size $figures] figures"

# Keep the routed figures for the model side
if {$side eq "routed"} {
  set channel [open $figure_file w]
  dict for {key value} $figures {
    puts $channel [format "%s %.2f" $key $value]
  }
  close $channel
  puts "compare_model: wrote $figure_file"
  exit 0
}

# Compare with the routed figures
if {![file exists $figure_file]} {
  fail "missing $figure_file, run the routed side first"
}
set routed {}
set channel [open $figure_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port kind value
  dict set routed "$port $kind" $value
}
close $channel
set failures {}
foreach key [lsort -unique [concat [dict keys $routed] [dict keys $figures]]] {
  if {![dict exists $routed $key] || ![dict exists $figures $key]} {
    lappend failures "$key is timed on one side only"
  }
}

# Group the ports by interface
proc interface {port} {
  foreach {pattern name} {rq* request wm_* walk sd_* shootdown csr_* csr cfg_clk_phase other scan_* other} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return other
}

# Find the worst port of each interface and kind
# The rows show the port that is latest for setup and clock to output, and
# earliest for hold, on the routed side. Pessimism is the model's figure
# less the routed one, taken the other way for the earliest output.
set rows {}
dict for {key model_value} $figures {
  if {![dict exists $routed $key]} continue
  lassign $key port kind
  set routed_value [dict get $routed $key]
  set pessimism [expr {$kind eq "output_min" ? $routed_value - $model_value : $model_value - $routed_value}]
  set group "[interface $port] $kind"
  set rank [expr {$kind eq "output_min" ? -$routed_value : $routed_value}]
  if {![dict exists $rows $group] || $rank > [lindex [dict get $rows $group] 0]} {
    dict set rows $group [list $rank $port $model_value $routed_value $pessimism]
  }
  if {![info exists least($kind)] || $pessimism < [lindex $least($kind) 1]} {
    set least($kind) [list $port $pessimism]
  }
  if {![info exists most($kind)] || $pessimism > [lindex $most($kind) 1]} {
    set most($kind) [list $port $pessimism]
  }
  if {$pessimism < -$optimism_limit || $pessimism > $pessimism_limit} {
    lappend failures [format "%s %s: model %.1f ps, routed %.1f ps" $port $kind $model_value $routed_value]
  }
}

# Write the report
set channel [open $report_file w]
puts $channel "Timing model against the routed layout, $corner corner"
puts $channel ""
puts $channel "Model: $model_lib"
puts $channel "Routed: $netlist with $spef_file"
puts $channel "Figures in ps at the pins, with zero port delays and no uncertainty. Setup and"
puts $channel "hold count from the capturing clock edge at core_clk, clock to output from the"
puts $channel "launching edge."
puts $channel ""
puts $channel [format "  %-10s %-10s %-20s %8s %8s %10s" interface figure port model routed pessimism]
foreach group [lsort [dict keys $rows]] {
  lassign $group name kind
  lassign [dict get $rows $group] rank port model_value routed_value pessimism
  puts $channel [format "  %-10s %-10s %-20s %8.1f %8.1f %10.1f" $name $kind $port $model_value $routed_value \
    $pessimism]
}
puts $channel ""
puts $channel "Pessimism of the model over all ports"
puts $channel [format "  %-10s %8s %-20s %8s %-20s" figure least port most port]
foreach kind {setup hold output_max output_min} {
  if {[info exists least($kind)]} {
    puts $channel [format "  %-10s %8.1f %-20s %8.1f %-20s" $kind [lindex $least($kind) 1] [lindex $least($kind) 0] \
      [lindex $most($kind) 1] [lindex $most($kind) 0]]
  }
}
puts $channel ""
if {[llength $failures] == 0} {
  puts $channel "Result: PASS, every figure from $optimism_limit ps optimistic to $pessimism_limit ps pessimistic"
} else {
  puts $channel "Result: FAIL, [llength $failures] figures more than $optimism_limit ps optimistic\
    or $pessimism_limit ps pessimistic"
  foreach failure [lrange $failures 0 19] {
    puts $channel "  $failure"
  }
}
close $channel
puts "compare_model: wrote $report_file"
foreach kind {setup hold output_max output_min} {
  if {[info exists least($kind)]} {
    puts [format "FIGURE model_%s_%s_pessimism_ps %.1f %.1f" $corner $kind [lindex $least($kind) 1] \
      [lindex $most($kind) 1]]
  }
}
if {[llength $failures] > 0} {
  fail "[llength $failures] figures out of bounds, first: [lindex $failures 0]"
}
puts PASS
