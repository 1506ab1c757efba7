# Metal-only trial on a copy of the final layout
#
# Joins one spare NAND and one spare flop of a cluster to an existing net
# near that cluster, as a metal-only fix would, and routes the change with
# every cell left where it stands. The inputs move off the cluster's tie
# cell and become loads of the net; the outputs stay open, so the function
# is unchanged. The result is written to TRIAL_DIR for the frozen check,
# and never replaces the final layout.
#
# TRIAL_DIR    folder of the copy (default BUILD_DIR/spare_trial)
# TRIAL_MOVE   set to 1 to move the spare flop by one site as well, the
#              kept bad case that the count of changed cells must catch
# TRIAL_CLUSTER  start of a spare's name, to take the NAND from that
#                cluster (default: the cluster nearest the die's centre)

source flow/settings.tcl
set_thread_count $thread_count

set trial_dir $build_dir/spare_trial
if {[info exists ::env(TRIAL_DIR)]} {
  set trial_dir $::env(TRIAL_DIR)
}
file mkdir $trial_dir

read_corner_libraries
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "spare_trial: FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the spares
set nands {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match NAND2* $master]} {
    lappend nands $inst
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    lappend flops $inst
  }
}
puts "spare_trial: [llength $nands] spare NANDs and [llength $flops] spare flops in the final layout"
if {$nands eq {} || $flops eq {}} {
  fail "the final layout has no spare NAND or no spare flop"
}

# Choose the cluster
# The NAND is taken from the cluster nearest the die's centre, or from the
# cluster that TRIAL_CLUSTER names, and the flop is the first of the same
# cluster by name.
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set nand ""
set best 0
foreach candidate $nands {
  if {[info exists ::env(TRIAL_CLUSTER)] && ![string match $::env(TRIAL_CLUSTER)* [$candidate getName]]} continue
  lassign [centre $candidate] x y
  set distance [expr {abs($x - $die_x) + abs($y - $die_y)}]
  if {$nand eq "" || $distance < $best} {
    set nand $candidate
    set best $distance
  }
}
if {$nand eq ""} {
  fail "no spare NAND in the chosen cluster"
}
lassign [centre $nand] nand_x nand_y
regexp {^spare_([^_]+)_} [$nand getName] match cluster
set flop ""
foreach candidate $flops {
  if {[string match spare_${cluster}_* [$candidate getName]]} {
    set flop $candidate
    break
  }
}
if {$flop eq ""} {
  fail "cluster $cluster has no spare flop"
}
puts "spare_trial: [$nand getName] ([[$nand getMaster] getName]) and [$flop getName] ([[$flop getMaster] getName])"

# Choose the net
# The net is the output of the nearest working cell, a data net that is no
# clock, no supply and not kept from the repairs.
set target ""
set target_distance 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set clocked 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $nand_x) + abs($y - $nand_y)}]
    if {$target eq "" || $distance < $target_distance} {
      set target $net
      set target_distance $distance
    }
  }
}
if {$target eq ""} {
  fail "no data net found near the cluster"
}
puts [format "spare_trial: net %s, driven %.1f um from the NAND, %d pins" [$target getName] \
  [expr {$target_distance / double($dbu)}] [llength [$target getITerms]]]

# Note every cell's place and master, for the count afterwards
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Join the spares in metal
# The NAND's first input and the flop's data input leave the tie cell and
# join the net. Only the wires of the touched nets are freed.
global_route -start_incremental
set touched [list $target]
foreach {inst pin} [list $nand A $flop D] {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    fail "[$inst getName]/$pin is not tied"
  }
  if {[lsearch -exact $touched $old] < 0} {
    lappend touched $old
  }
  puts "spare_trial: [$inst getName]/$pin from [$old getName] to [$target getName]"
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch $kept
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[info exists ::env(TRIAL_MOVE)] && $::env(TRIAL_MOVE)} {
  lassign [$flop getLocation] x y
  $flop setPlacementStatus PLACED
  set site [[lindex [$block getRows] 0] getSite]
  $flop setLocation [expr {$x + [$site getWidth]}] $y
  puts "spare_trial: [$flop getName] moved by one site, as the kept bad case"
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
detailed_route -output_drc $trial_dir/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed 1 -verbose 1

# Count what changed
set violations 0
if {[file exists $trial_dir/route_drc.rpt]} {
  set channel [open $trial_dir/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $channel
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr moved
  }
}
set unrouted 0
foreach net $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "spare_trial: $moved cells moved or changed, $violations router violations, $unrouted touched nets unrouted"
if {$moved > 0 || $violations > 0 || $unrouted > 0} {
  fail "the change is not a clean metal-only change"
}

# Time the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_dir/6_final.spef
read_spef $trial_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -format slack_only
report_checks -to [get_pins [$flop getName]/D] -format full_clock_expanded
report_checks -to [get_pins [$flop getName]/D] -path_delay min -corner fast -format full_clock_expanded

write_db $trial_dir/6_final.odb
write_def $trial_dir/6_final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $trial_dir/6_final.v
puts "spare_trial: wrote $trial_dir/6_final.def"
