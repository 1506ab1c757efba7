# Scan chain stitch

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 3_1_place.odb]
set block [ord::get_db_block]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      puts "scan_stitch: synchronizer stage $name is a scan flop"
      exit 1
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops in $scan_chain_count chains"

# Cut the flops into chains by location
# Each chain takes a vertical slice of the core, climbs its west half and
# comes back down its east half, so both ends stay near the south edge where
# the scan pins are.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chain_count}]
  set slice [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $slice] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
  lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  set start $end
}

# Match the slices to the scan pins from west to east
# The floorplan puts each pair of scan pins in index order along the south
# edge. The chains follow their scan_out pins, because scan_out is timed from
# the last flop in functional mode and scan_in has slack to spare.
proc pin_x {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "scan_stitch: no port $port"
    exit 1
  }
  lassign [$bterm getFirstPinLocation] found x y
  return $x
}
set outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend outputs [list $chain [pin_x "scan_out\[$chain\]"]]
}
set order [lmap entry [lsort -integer -index 1 $outputs] {lindex $entry 0}]

# Find or make the net of a port
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "scan_stitch: no port $port"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from the end of its chain
# Synthesis ties scan_out low, either straight from a tie cell or through a
# port buffer, so the tie is cut and the chain end takes its place.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    $bterm connect $net
    return
  }
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set cell [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match TIE* $cell]} {
    $bterm disconnect
    $bterm connect $net
  } elseif {[string match BUF* $cell]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    puts "scan_stitch: $port is driven by '$cell', expected a tie cell or a buffer"
    exit 1
  }
}

# Stitch the chains
# SDFH has QN only, so every stage inverts the shifted data.
set scan_enable [$block findNet scan_en]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance (scan_in\[chain\] feeds position 0, QN of the last drives scan_out\[chain\])"
foreach slice $chains chain $order {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $slice {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  connect_scan_out "scan_out\[$chain\]" $net
  puts "scan_stitch: chain $chain has $position flops"
}
close $chain_file

# Collect the scan enable loads
# Timing-driven placement may already have buffered scan_en, with buffers or
# inverter pairs, for the SE and SI pins together. That tree is removed and
# built again below for the SE pins alone.
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend loads {*}[enable_loads $output $flip]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      puts "scan_stitch: [$inst getName] takes scan_en inverted"
      exit 1
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set enable_loads [enable_loads $scan_enable 0]
puts "scan_stitch: scan_en has [llength $enable_loads] loads"

# Build one level of the scan enable tree
# The loads are split in halves across the longer side of their box until a
# group fits one buffer, which is put at the group's centre.
proc split_loads {loads} {
  if {[llength $loads] <= $::scan_enable_fanout} {
    return [list $loads]
  }
  set points [lmap load $loads {
    lassign [$load getAvgXY] found x y
    list $load $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_loads [lrange $sorted $half end]]]
}
proc buffer_level {loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set drivers {}
  set index 0
  foreach group [split_loads $loads] {
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign [$load getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

# Buffer scan_en from the port down to the flops
set level 0
set loads $enable_loads
while {[llength $loads] > $scan_enable_fanout} {
  set loads [buffer_level $loads $level]
  puts "scan_stitch: scan_en level $level has [llength $loads] buffers"
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $scan_enable
}

# Connect the new buffers to the supplies
global_connect

write_db [stage_file STAGE_OUTPUT 3_2_scan_stitch.odb]
