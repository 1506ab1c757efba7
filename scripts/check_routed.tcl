# Routed design check

source flow/settings.tcl
set def_file $build_dir/6_final.def
if {[info exists ::env(ROUTED_DEF)]} {
  set def_file $::env(ROUTED_DEF)
}
set spef_file [file rootname $def_file].spef
set pending_file signoff/pending
if {[info exists ::env(ROUTED_PENDING)]} {
  set pending_file $::env(ROUTED_PENDING)
}
set configuration atu
if {[info exists ::env(ROUTED_CONFIG)]} {
  set configuration $::env(ROUTED_CONFIG)
}
set failures {}

# Read the rows of the pending list
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc listed {key} {
  foreach row $::pending {
    if {[string match $row $key]} {
      return 1
    }
  }
  return 0
}

# Count the router's violations left after the last routing pass
set drc_report ""
foreach name {5_3_eco_drc.rpt 5_2_route_drc.rpt} {
  if {[file exists $build_dir/reports/$name]} {
    set drc_report $build_dir/reports/$name
    break
  }
}
if {[info exists ::env(ROUTED_DRC_REPORT)]} {
  set drc_report $::env(ROUTED_DRC_REPORT)
  if {![file exists $drc_report]} {
    lappend failures "no router violation report $drc_report"
    set drc_report ""
  }
} elseif {$drc_report eq ""} {
  lappend failures "no router violation report in $build_dir/reports"
}
if {$drc_report ne ""} {
  set violations 0
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
  puts "FIGURE router_violations $violations ($drc_report)"
  if {$violations > 0 && ![listed $configuration:routing:rules/*]} {
    lappend failures "$violations router violations"
  }
}

# Read the overflow of global routing
# The stage routes once in full and again after each repair. Each route that
# ends over the capacity left for detailed routing prints how far, and a
# route that ends within it prints nothing. A layout routed in steps, such
# as an ECO on a routed base, gives the log of each step.
set route_logs [list $build_dir/logs/5_1_grt.log]
if {[info exists ::env(ROUTED_GRT_LOG)]} {
  set route_logs $::env(ROUTED_GRT_LOG)
}
foreach route_log $route_logs {
  if {![file exists $route_log]} {
    lappend failures "no global route log $route_log"
    continue
  }
  set channel [open $route_log]
  set routes 0
  set overflows {}
  foreach line [split [read $channel] \n] {
    if {[string match "*GRT-0096*" $line]} {
      incr routes
    }
    if {[string match "*GRT-9010*" $line]} {
      if {![regexp {exceed the adjusted capacity by (\d+) tracks} $line -> tracks]} {
        lappend failures "unread overflow line in $route_log: $line"
        continue
      }
      lappend overflows $tracks
    }
  }
  close $channel
  if {$routes == 0} {
    lappend failures "no finished global route in $route_log"
    continue
  }
  set first [expr {[llength $overflows] > 0 ? [lindex $overflows 0] : 0}]
  set last [expr {[llength $overflows] > 0 ? [lindex $overflows end] : 0}]
  set source [expr {[llength $route_logs] > 1 ? " ($route_log)" : ""}]
  puts "FIGURE global_route_overflow $first (first route), $last (last of [llength $overflows] routes over capacity)$source"
  if {$first > 0 && ![listed global-route-overflow]} {
    lappend failures "global routing ends with $first tracks of overflow"
  }
}

# Read the layout
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    lappend failures "$file is missing"
  }
}
if {[llength $failures] > 0} {
  puts "FAIL: [join $failures {; }]"
  exit 1
}
set corner slow
if {[info exists ::env(ROUTED_CORNER)]} {
  set corner $::env(ROUTED_CORNER)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$corner eq "slow"} {
  set corner_libraries $liberty_files
} else {
  set corner_libraries $fast_liberty_files
}
foreach liberty $corner_libraries {
  read_liberty $liberty
}
read_def $def_file

# Apply a kept fault
if {[info exists ::env(ROUTED_INJECT)]} {
  source $::env(ROUTED_INJECT)
}

# Count the spares against the list from before the clock tree
set before_file $build_dir/spares_before_cts.txt
set before {}
if {![file exists $before_file]} {
  lappend failures "no spare list $before_file"
} else {
  set channel [open $before_file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set before {*}$line
  }
  close $channel
}
set final_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $spare_prefix* $name]} {
    dict set final_spares $name [[$inst getMaster] getName]
  }
}
set spare_changes {}
dict for {name master} $before {
  if {![dict exists $final_spares $name]} {
    lappend spare_changes "$name is gone"
  } elseif {[dict get $final_spares $name] ne $master} {
    lappend spare_changes "$name became [dict get $final_spares $name]"
  }
}
dict for {name master} $final_spares {
  if {![dict exists $before $name]} {
    lappend spare_changes "$name is new"
  }
}
puts "FIGURE spares_before_cts [dict size $before]"
puts "FIGURE spares_final [dict size $final_spares]"
if {[dict size $before] == 0 || [llength $spare_changes] > 0} {
  lappend failures "spares: [dict size $final_spares] in the final layout, [dict size $before] before the clock tree\
    ([join [lrange $spare_changes 0 2] {; }])"
}

# Sort the spares into used and free
# An ECO that takes spares into the logic names them in a used list, whose
# second column is the instance. Every other spare must still be in its
# reserve state: each input of the spare settings on its cluster's tie net,
# every other output open.
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  set used {}
  if {![file exists $used_file]} {
    lappend failures "no used spare list $used_file"
  } else {
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] < 2 || [string match #* $line]} continue
      dict set used [lindex $line 1] 1
    }
    close $channel
  }
  set reserve_pins [dict create tie_high {H high} tie_low {L low}]
  foreach {kind master pins} $spare_cells {
    dict set reserve_pins $kind $pins
  }
  set used_count 0
  set free_count 0
  set spare_faults {}
  dict for {name master} $before {
    if {![dict exists $final_spares $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    set reserve [regexp "^${spare_prefix}(\[a-z\]+\[0-9\]+)_(.+)\$" $name -> cluster kind]
    if {$reserve && [dict exists $reserve_pins $kind]} {
      set pins [dict get $reserve_pins $kind]
      foreach {pin value} $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "${spare_prefix}${cluster}_$value"} {
          set reserve 0
        }
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [dict exists $pins [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set reserve 0
        }
      }
    } else {
      set reserve 0
    }
    if {[dict exists $used $name]} {
      incr used_count
      if {$reserve} {
        lappend spare_faults "$name is listed as used but still in its reserve state"
      }
    } elseif {$reserve} {
      incr free_count
    } else {
      lappend spare_faults "$name is not in its reserve state and not in $used_file"
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $before $name]} {
      lappend spare_faults "$name of $used_file is no spare"
    }
  }
  puts "spares: $used_count used, $free_count free, [dict size $before] before the clock tree"
  if {[dict size $used] > 0} {
    puts "spares: used [join [lsort [dict keys $used]] {, }]"
  }
  puts "FIGURE spares_used $used_count"
  puts "FIGURE spares_free $free_count"
  if {$used_count + $free_count != [dict size $before] || [llength $spare_faults] > 0} {
    set detail [expr {[llength $spare_faults] > 0 ? " ([join [lrange $spare_faults 0 2] {; }])" : ""}]
    lappend failures "spares: $used_count used and $free_count free of [dict size $before]$detail"
  }
}

# Count signal nets without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "FIGURE unrouted_nets $unrouted"
if {$unrouted > 0} {
  lappend failures "$unrouted signal nets have no wires"
}

# Time the extracted layout in this corner
read_spef $spef_file
set ::clock_tree_built 1
set sdc_file constraints/atu_func.sdc
if {[info exists ::env(ROUTED_SDC)]} {
  set sdc_file $::env(ROUTED_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "FIGURE setup_slack_%s_ps %.1f" $corner $setup]
puts [format "FIGURE hold_slack_%s_ps %.1f" $corner $hold]
if {$setup < 0 && ![listed $configuration:slack:setup/*]} {
  lappend failures [format "setup slack %.1f ps at the %s corner" $setup $corner]
}
if {$hold < 0 && ![listed $configuration:slack:*hold*]} {
  lappend failures [format "hold slack %.1f ps at the %s corner" $hold $corner]
}

if {[llength $failures] > 0} {
  puts "FAIL: [join $failures {; }]"
  exit 1
}
puts PASS
