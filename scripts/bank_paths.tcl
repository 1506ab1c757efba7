# Bank path report
# usage: [PATHS_DB=odb | PATHS_DEF=def PATHS_SPEF=spef] [PATHS_REPORT=txt] openroad -exit scripts/bank_paths.tcl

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

# Read the layout at the slow corner
set db_file [setting PATHS_DB ""]
set def_file [setting PATHS_DEF $build_dir/6_final.def]
set spef_file [setting PATHS_SPEF ""]
set report_file [setting PATHS_REPORT $build_dir/bank_paths.txt]
if {$db_file ne ""} {
  if {![file exists $db_file]} {
    fail "missing $db_file"
  }
  read_libraries
  read_db $db_file
  set layout $db_file
} else {
  foreach file [list $def_file {*}$spef_file] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  read_libraries
  read_def $def_file
  set layout $def_file
}
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "bank_paths: $layout, parasitics $parasitics"

# Sort the instances by unit
# A packed array of structs is flattened into one bit vector, so bank b's
# crossbar request register holds bits b * width to (b + 1) * width - 1.
set block [ord::get_db_block]
set request_bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_crossbar\.bank_request\[(\d+)\]} $name match bit]} {
    set request_bits [expr {max($request_bits, $bit + 1)}]
  }
}
if {$request_bits == 0 || $request_bits % $banks != 0} {
  fail "found $request_bits crossbar request bits for $banks banks"
}
set request_width [expr {$request_bits / $banks}]
set groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_crossbar\.bank_request\[(\d+)\]} $name match bit]} {
    dict lappend groups request_[expr {$bit / $request_width}] [$inst getName]
  } elseif {[regexp {^u_crossbar\.bank_valid\[(\d+)\]} $name match bank]} {
    dict lappend groups request_$bank [$inst getName]
  } elseif {[regexp {^u_crossbar\.port_hit_(result|valid)\[} $name]} {
    dict lappend groups return [$inst getName]
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]} $name match bank way]} {
    dict lappend groups bank_${bank}_pair_[expr {$way / 4}] [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups ways [$inst getName]
    }
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.valid\[} $name match bank]} {
    dict lappend groups valid [$inst getName]
    dict lappend groups bank_$bank [$inst getName]
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name match bank]} {
    dict lappend groups bank_$bank [$inst getName]
  } elseif {[regexp {^u_shootdown\.} $name]} {
    dict lappend groups shootdown [$inst getName]
  } elseif {[regexp {^u_walker\.} $name]} {
    dict lappend groups walker [$inst getName]
  } elseif {[regexp {^u_walk_cache\.valid} $name]} {
    dict lappend groups walk_cache_valid [$inst getName]
  }
}

# Find a group's cells one name at a time
# A list of escaped names is passed on as one escaped string, so the timer
# finds none of them.
proc group_cells {group} {
  if {![dict exists $::groups $group]} {
    fail "no instances in group $group"
  }
  set cells {}
  foreach name [dict get $::groups $group] {
    lappend cells {*}[get_cells $name]
  }
  return $cells
}

# Time the worst path between two groups
proc worst {from to {from_pins 0}} {
  if {$from_pins} {
    set start [get_ports $from]
  } else {
    set start [group_cells $from]
  }
  set paths [find_timing_paths -from $start -to [group_cells $to] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list "no path" ""]
  }
  set path [lindex $paths 0]
  list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]
}

# Report the hit paths of every bank
set report [open $report_file w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "bank paths at the slow corner, $layout, parasitics $parasitics"
line [format "%-6s %-28s %10s  %s" bank path "slack ps" "worst endpoint"]
for {set bank 0} {$bank < $banks} {incr bank} {
  foreach {label from to} [list \
      "E3 to the west pair" request_$bank bank_${bank}_pair_0 \
      "E3 to the east pair" request_$bank bank_${bank}_pair_1 \
      "E3 to the bank control" request_$bank bank_$bank \
      "E6 back to the ports" bank_$bank return] {
    lassign [worst $from $to] slack end
    line [format "%-6d %-28s %10s  %s" $bank $label $slack [string map {\\ {}} $end]]
  }
}

# Report the paths that failed in the first four-bank trial
line ""
line [format "%-35s %10s  %s" path "slack ps" "worst endpoint"]
foreach {label from to ports} {
  "shootdown into the valid bits" shootdown valid 0
  "walker read channel" wm_r* walker 1
  "walker read ready" wm_arready walker 1
  "walk cache fill" walker walk_cache_valid 0
  "way read data into the valid bits" ways valid 0
} {
  lassign [worst $from $to $ports] slack end
  line [format "%-35s %10s  %s" $label $slack [string map {\\ {}} $end]]
}
close $report
puts "bank_paths: report in $report_file"
