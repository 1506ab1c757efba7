# Hand-off views

source flow/settings.tcl
set_thread_count $thread_count
set view $::env(HANDOFF_VIEW)
if {$view ni {slow fast func shift}} {
  puts "handoff: HANDOFF_VIEW must be slow, fast, func or shift, not '$view'"
  exit 1
}
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set database [stage_file STAGE_INPUT 6_final.odb]

# Write the constraints of a mode
# The SDC is read on the routed layout, so the port budgets are written with
# the register that stands for the mean clock arrival at both corners, and
# the file stands without the sign-off's own scripts.
if {$view in {func shift}} {
  read_corner_libraries
  read_db $database
  read_spef [file rootname $database].spef
  set ::clock_tree_built 1
  read_sdc constraints/atu_$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $handoff_dir/atu_$view.sdc
  puts "handoff: wrote $handoff_dir/atu_$view.sdc"
  exit 0
}

# Read one corner only
# With both corners loaded the fast model takes the slow clock-to-output, so
# each corner is written in a session of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$view eq "slow"} {
  set corner_libraries $liberty_files
} else {
  set corner_libraries $fast_liberty_files
}
foreach liberty $corner_libraries {
  read_liberty $liberty
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the parasitics
# The kit's extraction rules hold a single RC corner, so the two corners'
# files carry the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/atu_$view.spef
read_spef $handoff_dir/atu_$view.spef
puts "handoff: wrote $handoff_dir/atu_$view.spef"

# Time against the constraints without input drivers
# A driving cell on core_clk would land in every arc of the model.
set ::clock_tree_built 1
read_sdc $handoff_dir/atu_func_model.sdc
set_propagated_clock [all_clocks]

# Write the timing model
set model_file $handoff_dir/atu_$view.lib
write_timing_model -library_name atu_$view $model_file.written

# Stamp the model with its make target and the outline area
# The written area counts the cells and macros, but the block takes its whole
# outline at the top. The writer's own comment lines are dropped.
set die [$block getDieArea]
set outline_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
set channel [open $model_file.written]
set text [read $channel]
close $channel
set text [regsub -all -line {^[ \t]*/\*.*\*/[ \t]*\n} $text ""]
set stamped [regsub {(cell \("atu"\) \{\s*area : )[-0-9.]+;} $text "\\1[format %.3f $outline_area];" text]
if {$stamped != 1} {
  puts "handoff: no area of cell atu in $model_file.written"
  exit 1
}
set channel [open $model_file w]
puts $channel "/* atu timing model at the $view corner, written by make handoff */"
puts -nonewline $channel $text
close $channel
file delete $model_file.written
puts "handoff: wrote $model_file"
if {$view ne "slow"} {
  exit 0
}

# Abstract
# The abstract is written once, with the slow session. Every routing and cut
# layer in use is blocked over the die, apart from the keep-out, the monitor's
# corridor on its own layers and a spacing around each pin on its own layer.

# Find the layers in use
# Signal routes stay within the router's layers and reach the cell pins one
# cut below them. The grid and the macros add their own layers.
set tech [ord::get_db_tech]
set used_layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  dict set used_layers [[$tech findRoutingLayer $level] getName] 1
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} continue
  if {[$below getRoutingLevel] >= [$block getMinRoutingLayer] - 1 &&
      [$above getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    dict set used_layers [$layer getName] 1
  }
}
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used_layers [[$box getTechLayer] getName] 1
      } elseif {[$box getTechVia] ne "NULL"} {
        dict set vias [$box getTechVia] 1
      } else {
        dict set vias [$box getBlockVia] 1
      }
    }
  }
}
foreach via [dict keys $vias] {
  foreach box [$via getBoxes] {
    dict set used_layers [[$box getTechLayer] getName] 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box getTechLayer] ne "NULL"} {
      dict set used_layers [[$box getTechLayer] getName] 1
    }
  }
}
set obstruction_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || ![dict exists $used_layers [$layer getName]]} continue
  set layer
}]
puts "handoff: blocking [lmap layer $obstruction_layers {$layer getName}]"

# Cut a hole out of a set of rectangles
# A hole wider than tall (a west or east pin) leaves full-height pieces at
# its sides, any other hole full-width pieces above and below, so that the
# pieces along an edge stay in one row.
proc cut_hole {rects hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$hole_x1 - $hole_x0 > $hole_y1 - $hole_y0} {
      set low [expr {max($x0, $hole_x0)}]
      set high [expr {min($x1, $hole_x1)}]
      set candidates [list \
        [list $x0 $y0 $hole_x0 $y1] [list $hole_x1 $y0 $x1 $y1] \
        [list $low $y0 $high $hole_y0] [list $low $hole_y1 $high $y1]]
    } else {
      set low [expr {max($y0, $hole_y0)}]
      set high [expr {min($y1, $hole_y1)}]
      set candidates [list \
        [list $x0 $y0 $x1 $hole_y0] [list $x0 $hole_y1 $x1 $y1] \
        [list $x0 $low $hole_x0 $high] [list $hole_x1 $low $x1 $high]]
    }
    foreach piece $candidates {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

proc microns {values} {
  join [lmap value $values {format %.3f [expr {$value / double($::dbu)}]}]
}

# Collect the signal pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set pin_shapes {}
set signal_pins {}
set bterms [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]]
foreach entry $bterms {
  set bterm [lindex $entry 1]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_shapes $layer $rect
    }
  }
  if {[llength $shapes] == 0} {
    puts "handoff: port [$bterm getName] is not placed"
    exit 1
  }
  set use [expr {[$bterm getName] in $clock_ports ? "CLOCK" : "SIGNAL"}]
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# Collect the supply straps on the top layer
set supply_layer [lindex $power_layers end]
set supply_pins {}
foreach net_name {VDD VSS} use {POWER GROUND} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} {
    puts "handoff: $net_name has no straps on $supply_layer"
    exit 1
  }
  set straps [lsort -integer -index 0 [lsort -integer -index 1 $straps]]
  lappend supply_pins [list $net_name $use $straps]
  dict lappend pin_shapes $supply_layer {*}$straps
}

# Find the keep-out
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  puts "handoff: expected one placement blockage for the keep-out, found [llength $blockages]"
  exit 1
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts "handoff: keep-out at [microns $keepout] um"

# Find the monitor's corridor
# Every obstruction of the layout other than the keep-out's belongs to the
# corridor, one on each of its layers from the keep-out to the north edge.
# The abstract leaves it open on those layers only, because the block's wires
# cross it on the others.
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$rect ne $keepout} {
    dict lappend corridors [[$box getTechLayer] getName] $rect
  }
}
if {[lsort [dict keys $corridors]] ne [lsort $corridor_layers]} {
  puts "handoff: expected the corridor on $corridor_layers, found obstructions on [lsort [dict keys $corridors]]"
  exit 1
}
dict for {layer_name rects} $corridors {
  if {[llength $rects] != 1} {
    puts "handoff: expected one corridor obstruction on $layer_name, found [llength $rects]"
    exit 1
  }
  set rect [lindex $rects 0]
  if {[lindex $rect 1] != [lindex $keepout 3] || [lindex $rect 3] != [$die yMax]} {
    puts "handoff: the corridor on $layer_name at [microns $rect] um does not run from the keep-out to the north edge"
    exit 1
  }
  dict set corridors $layer_name $rect
  puts "handoff: corridor on $layer_name at [microns $rect] um"
}

# Check the die origin
# Shapes are written in the layout's coordinates under ORIGIN 0 0.
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts "handoff: the die starts at [microns [list [$die xMin] [$die yMin]]] um, not at the origin"
  exit 1
}

# Write the abstract
set lef_file $handoff_dir/atu.lef
set channel [open $lef_file w]
puts $channel "# atu abstract, written by make handoff"
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO atu"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN atu 0 0 ;"
puts $channel "  SIZE [microns [list [$die dx]]] BY [microns [list [$die dy]]] ;"
puts $channel "  SYMMETRY X Y ;"
foreach pin $signal_pins {
  lassign $pin name direction use shapes
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION $direction ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $channel "      LAYER $layer ;"
    puts $channel "        RECT [microns $rect] ;"
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
foreach pin $supply_pins {
  lassign $pin name use straps
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION INOUT ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  puts $channel "      LAYER $supply_layer ;"
  foreach rect $straps {
    puts $channel "        RECT [microns $rect] ;"
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
puts $channel "  OBS"
foreach layer $obstruction_layers {
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  set rects [cut_hole $rects $keepout]
  if {[dict exists $corridors [$layer getName]]} {
    set rects [cut_hole $rects [dict get $corridors [$layer getName]]]
  }
  set spacing [$layer getSpacing]
  if {[dict exists $pin_shapes [$layer getName]]} {
    foreach rect [dict get $pin_shapes [$layer getName]] {
      lassign $rect x0 y0 x1 y1
      set rects [cut_hole $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
  }
  puts $channel "    LAYER [$layer getName] ;"
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    puts $channel "      RECT [microns $rect] ;"
  }
}
puts $channel "  END"
puts $channel "END atu"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts "handoff: wrote $lef_file with [llength $signal_pins] signal pins, [llength $supply_pins] supply pins\
  and obstructions on [llength $obstruction_layers] layers"
