# Route the changed nets of a metal-only change

source flow/settings.tcl
set_thread_count $thread_count

proc fail {message} {
  puts "spare_route: FAIL $message"
  exit 1
}

foreach variable {ROUTE_EDITED_DEF ROUTE_NETS ROUTE_DIR} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set edited_def $::env(ROUTE_EDITED_DEF)
set nets_file $::env(ROUTE_NETS)
set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir

set step_start [clock milliseconds]
proc step_done {step} {
  set now [clock milliseconds]
  puts [format "spare_route: %s in %.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Read the edited layout
read_libraries
read_def $edited_def
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
step_done "read [file tail $edited_def]"

# Find the changed nets
set channel [open $nets_file]
set names {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $channel
set names [lsort -unique $names]
set changed {}
set missing {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net isSpecial]} {
    fail "$name is a special net"
  } else {
    dict set changed [$net getName] $net
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] listed nets are not in the layout, such as [join [lrange $missing 0 4] {, }]"
}
if {[dict size $changed] == 0} {
  fail "$nets_file lists no net"
}
puts "spare_route: [dict size $changed] changed nets from $nets_file"

# Hold every other net
# Each other net becomes special, with its wire redrawn exactly as special
# boxes (segments, patches and vias). The router may move regular wires to
# make way for the changed nets, clock trunks included, and neither
# dont-touch nor FIXED wires stop that.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
step_done "held $held nets as $boxes special boxes"

# Route the changed nets
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
step_done "global route"
set drc_report $route_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed 1 -verbose 1
step_done "detailed route"

# Count violations and unrouted nets
# A tie net that lost all its loads keeps only the tie pin, so it needs no
# wire and does not count as unrouted.
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
} else {
  set channel [open $drc_report w]
  close $channel
}
set unrouted {}
set single {}
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    lappend single $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $single] > 0} {
  puts "spare_route: [llength $single] changed nets have one pin and need no wire: [join $single {, }]"
}
if {[llength $unrouted] > 0} {
  puts "spare_route: unrouted [join $unrouted {, }]"
}

# Write the scratch layout
set scratch_def $route_dir/scratch.def
write_def $scratch_def
step_done "write [file tail $scratch_def]"

# Splice the new routing into the edited DEF
set routed_def $route_dir/routed.def
if {[catch {exec python3 scripts/splice_nets.py $edited_def $scratch_def $nets_file $routed_def} message]} {
  puts $message
  fail "the splice failed"
}
puts $message
step_done "splice"

# Check that nothing else changed
if {[catch {exec python3 scripts/compare_def_nets.py $edited_def $routed_def --expect $nets_file} message]} {
  puts $message
  fail "$routed_def differs from $edited_def outside the nets of $nets_file"
}
puts $message
file delete $scratch_def
step_done "comparison"

set routed [expr {[dict size $changed] - [llength $single] - [llength $unrouted]}]
puts "spare_route: $routed nets routed, $violations router violations, [llength $unrouted] unrouted"
if {$violations > 0 || [llength $unrouted] > 0} {
  exit 1
}
