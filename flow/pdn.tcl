# Power grid

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 2_1_floorplan.odb]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 reach the M8 and M9 mesh through narrow M7 straps. A
# via stack from a rail straight to M9 would pass through the M8 straps, and
# each M8 strap covers rails of both nets, so the other net's rails under it
# would stay unconnected. The straps end with the rails, inside the core
# margin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Only M7 of these layers holds its wires to the routing tracks.
foreach layer {M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width pitch offset
  set snap [expr {$layer eq "M7" ? "-snap_to_grid" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -starts_with GROUND {*}$snap
}
add_pdn_connect -grid core -layers {M1 M2}
# The deck wants 45 nm between V6 cuts and wider spacing on V8 than the
# default arrays give.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macro supply pins
# The SRAM supplies are horizontal M4 bars. Each macro gets M7 straps that
# drop onto every bar through a via stack and join the M8 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $way_master $walk_cache_master] -halo {0.5 0.5 0.5 0.5}
lassign $macro_m7_strap width pitch offset
add_pdn_stripe -grid macros -layer M7 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2 - $width}] -starts_with GROUND -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

# Keep the mesh off the outline and the keep-out
# Straps of 1 um and wider need 1 um to a parallel wide shape on M8 and M9,
# so the mesh keeps that much from the outline, where an abutting block or
# the chip's grid may run, and from the keep-out, which the monitor fills.
# The generator keeps that spacing from a blockage on the same layer, so
# narrow bands along the outline and around the keep-out serve. They block
# the grid alone and are removed after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($mesh_band * $dbu)}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set mesh_bands {}
foreach layer_name $power_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach box [list \
      [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] \
      [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] \
      [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] \
      [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] \
      [list [expr {[$keepout xMin] - $band}] [expr {[$keepout yMin] - $band}] \
        [expr {[$keepout xMax] + $band}] [expr {[$keepout yMax] + $band}]]] {
    lappend mesh_bands [odb::dbObstruction_create $block $layer {*}$box]
  }
}

pdngen

foreach obstruction $mesh_bands {
  odb::dbObstruction_destroy $obstruction
}

# Feed the rail ends
# A rail end past the last M7 strap of its net is fed from one side. Each
# run of such ends longer than the limit gets a feed at the end, an M7 strap
# with the grid's own via stack on every rail of its net and the grid's own
# M7 to M8 via under every M8 strap of its net. A bare stack at the end would
# not do, because M8 runs along the rails and a stack there meets an M8 strap
# of the other net or a gap as often as one of its own.
set tech [ord::get_db_tech]
set grid_nets {VDD VSS}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set end_limit [expr {round($feed_end_limit * $dbu)}]
set feed_half [expr {round($feed_width * $dbu) / 2}]
set spacing [expr {round($feed_spacing * $dbu)}]
set clearance [expr {round(($mesh_clearance + $mesh_band) * $dbu)}]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# Collect the rails, their stacks and the M7 and M8 shapes
# Rails and stacks are keyed by net and the rail's centre line.
proc collect_grid {} {
  set ::rails {}
  set ::stacks {}
  set ::m7_shapes {}
  set ::m8_straps {}
  foreach net_name $::grid_nets {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[lindex [via_layers $box] 0] eq "M2"} {
            lassign [$box getViaXY] x y
            dict lappend ::stacks "$net_name $y" $x
          }
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] {
          M2 {
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
              dict lappend ::rails "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" [list [$box xMin] [$box xMax]]
            }
          }
          M7 { lappend ::m7_shapes $rect }
          M8 { dict lappend ::m8_straps $net_name [list $box {*}$rect] }
        }
      }
    }
  }
}

# Find the rail ends of a net
# An end runs from the end of a rail to the first stack on it.
proc rail_ends {net_name} {
  set ends {}
  dict for {key spans} $::rails {
    lassign $key net y
    if {$net ne $net_name} continue
    set xs [lsort -integer [expr {[dict exists $::stacks $key] ? [dict get $::stacks $key] : {}}]]
    foreach span $spans {
      lassign $span x_low x_high
      set inside [lmap x $xs {expr {$x >= $x_low && $x <= $x_high ? $x : [continue]}}]
      if {$inside eq {}} {
        puts "pdn: $net_name rail at y [microns $y] um has no stack"
        exit 1
      }
      lappend ends [list west $x_low $y [expr {[lindex $inside 0] - $x_low}]]
      lappend ends [list east $x_high $y [expr {$x_high - [lindex $inside end]}]]
    }
  }
  return $ends
}

# Name what ends a rail
# A rail that ends at neither the core edge nor an SRAM halo (rounded up to
# whole sites) ends at the keep-out's halo.
proc end_bound {side x y} {
  if {$x <= [$::core xMin] || $x >= [$::core xMax]} {
    return edge
  }
  set halo_x [expr {round($::macro_halo_x * $::dbu) + $::site_width}]
  set halo_y [expr {round($::macro_halo_y * $::dbu)}]
  foreach macro $::macros {
    lassign $macro x_low y_low x_high y_high
    set gap [expr {$side eq "west" ? $x - $x_high : $x_low - $x}]
    if {$gap >= 0 && $gap <= $halo_x && $y >= $y_low - $halo_y && $y <= $y_high + $halo_y} {
      return sram
    }
  }
  return keep-out
}

# Check a feed's room
# The feed stays inside the core and its mesh clearance from the outline,
# keeps its spacing from every other M7 shape and every obstruction (the
# keep-out and the corridor), and stays out of the macros and their halos.
proc feed_clear {rect} {
  lassign $rect x_low y_low x_high y_high
  if {$x_low < [$::core xMin] || $x_high > [$::core xMax] || $y_low < [$::core yMin] - $::feed_reach || $y_high > [$::core yMax] + $::feed_reach} {
    return 0
  }
  if {$x_low < [$::die xMin] + $::clearance || $x_high > [$::die xMax] - $::clearance} {
    return 0
  }
  foreach shape $::m7_shapes {
    if {[overlaps $rect $shape $::spacing]} {
      return 0
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $::spacing]} {
      return 0
    }
  }
  set halo_x [expr {round($::macro_halo_x * $::dbu)}]
  set halo_y [expr {round($::macro_halo_y * $::dbu)}]
  foreach macro $::macros {
    lassign $macro mx_low my_low mx_high my_high
    if {[overlaps $rect [list [expr {$mx_low - $halo_x}] [expr {$my_low - $halo_y}] \
        [expr {$mx_high + $halo_x}] [expr {$my_high + $halo_y}]]]} {
      return 0
    }
  }
  return 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
collect_grid

# Copy the via patterns of a rail strap
# The stack where a rail strap of the feed's width meets a rail, with its
# pads, and the via where it crosses an M8 strap, serve as the patterns.
set strap_centres {}
foreach shape $m7_shapes {
  lassign $shape x_low y_low x_high y_high
  if {$x_high - $x_low == 2 * $feed_half} {
    dict set strap_centres [expr {($x_low + $x_high) / 2}] 1
  }
}
set mesh_width [expr {[lindex [dict get $m8_straps VSS] 0 4] - [lindex [dict get $m8_straps VSS] 0 2]}]
set stack_pattern {}
set mesh_via {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    lassign [$box getViaXY] x y
    if {![dict exists $strap_centres $x]} continue
    set layers [via_layers $box]
    if {$layers eq {M2 M3} && $stack_pattern eq {}} {
      set stack_pattern [list $x $y]
    }
    set via [$box getBlockVia]
    if {$layers eq {M7 M8} && $mesh_via eq {} && [[$via getBBox] getDX] == 2 * $feed_half
        && [[$via getBBox] getDY] == $mesh_width} {
      set mesh_via $via
    }
  }
}
if {$stack_pattern eq {} || $mesh_via eq {}} {
  puts "pdn: no rail strap stack or M7 to M8 via to copy"
  exit 1
}
lassign $stack_pattern pattern_x pattern_y
set stack_pattern {}
set feed_reach 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {[$box getViaXY] ne [list $pattern_x $pattern_y]} continue
      lappend stack_pattern [list via [$box getBlockVia] [$box getWireShapeType]]
    } else {
      if {[[$box getTechLayer] getName] in {M1 M2 M7}} continue
      if {[$box xMin] + [$box xMax] != 2 * $pattern_x || [$box yMin] + [$box yMax] != 2 * $pattern_y} continue
      lappend stack_pattern [list wire [$box getTechLayer] [$box getWireShapeType] \
        [expr {[$box xMin] - $pattern_x}] [expr {[$box yMin] - $pattern_y}] \
        [expr {[$box xMax] - $pattern_x}] [expr {[$box yMax] - $pattern_y}]]
    }
    set feed_reach [expr {max($feed_reach, ([$box yMax] - [$box yMin]) / 2)}]
  }
}
set m2_reach 0
set stack_layers {}
foreach item $stack_pattern {
  if {[lindex $item 0] ne "via"} continue
  lappend stack_layers [[[lindex $item 1] getTopLayer] getName]
  if {[[[lindex $item 1] getBottomLayer] getName] eq "M2"} {
    set m2_reach [expr {[[[lindex $item 1] getBBox] getDX] / 2}]
  }
}
if {[lsort $stack_layers] ne {M3 M4 M5 M6 M7}} {
  puts "pdn: the stack at ([microns $pattern_x], [microns $pattern_y]) reaches [lsort $stack_layers], not M3 to M7"
  exit 1
}
puts "pdn: feeds copy [llength $stack_pattern] shapes of the stack at ([microns $pattern_x], [microns $pattern_y]) and [$mesh_via getName]"

# Group the long ends into runs
# Ends of one side and one end point form a run while they lie on
# neighbouring rails of their net, two rows apart.
set feeds {}
set bounds {}
foreach net_name $grid_nets {
  set groups {}
  foreach end [rail_ends $net_name] {
    lassign $end side x y length
    if {$length <= $end_limit} continue
    dict lappend groups "$side $x" $y
    dict incr bounds "$net_name [end_bound $side $x $y]"
  }
  dict for {key ys} $groups {
    lassign $key side x_end
    set ys [lsort -integer $ys]
    set runs [list [list [lindex $ys 0]]]
    foreach y [lrange $ys 1 end] {
      if {$y - [lindex $runs end end] > 2 * $row_height} {
        lappend runs [list $y]
      } else {
        lset runs end [concat [lindex $runs end] $y]
      }
    }
    foreach run $runs {
      dict lappend feeds $net_name [list $side $x_end $run]
    }
  }
}

# Place each feed
# The feed takes the first M7 track from the end where it has room, and
# spans its run. Where no M8 strap of its net lies wholly along it, it
# reaches on to the nearest one through the rows. Where an M8 strap of its
# net stops short of it, at the last M9 strap the generator left it, the
# strap is lengthened to it.
set tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
proc own_straps {net_name y_low y_high} {
  return [lmap strap [dict get $::m8_straps $net_name] {
    expr {[lindex $strap 2] >= $y_low && [lindex $strap 4] <= $y_high ? $strap : [continue]}
  }]
}
set placed {}
foreach net_name $grid_nets {
  if {![dict exists $feeds $net_name]} continue
  foreach feed [dict get $feeds $net_name] {
    lassign $feed side x_end run
    set y_low [expr {[lindex $run 0] - $feed_reach}]
    set y_high [expr {[lindex $run end] + $feed_reach}]
    set candidates [lsort -integer [lmap track $tracks {
      set distance [expr {$side eq "west" ? $track - $x_end : $x_end - $track}]
      expr {$distance >= $feed_half && $distance <= $end_limit ? $distance : [continue]}
    }]]
    set found {}
    foreach distance $candidates {
      set x [expr {$side eq "west" ? $x_end + $distance : $x_end - $distance}]
      set spans [list [list $y_low $y_high]]
      if {[own_straps $net_name $y_low $y_high] eq {}} {
        # Reach on to the nearest M8 strap above or below that covers the track
        set spans {}
        foreach strap [dict get $m8_straps $net_name] {
          lassign $strap box sx_low sy_low sx_high sy_high
          if {$sx_low > $x - $feed_half || $sx_high < $x + $feed_half} continue
          if {$sy_low > $y_high} {
            lappend spans [list $y_low $sy_high]
          } elseif {$sy_high < $y_low} {
            lappend spans [list $sy_low $y_high]
          }
        }
        set spans [lsort -integer -command {apply {{a b} {
          expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}
        }}} $spans]
      }
      foreach span $spans {
        set rect [list [expr {$x - $feed_half}] [lindex $span 0] [expr {$x + $feed_half}] [lindex $span 1]]
        if {[feed_clear $rect]} {
          set found $rect
          break
        }
      }
      if {$found ne {}} break
    }
    if {$found eq {}} {
      puts "pdn: no room for a $net_name feed at the $side end x [microns $x_end] um, y [microns [lindex $run 0]] to [microns [lindex $run end]] um"
      exit 1
    }
    lappend m7_shapes $found
    lappend placed [list $net_name $side $x_end [llength $run] $found]
  }
}

# Draw the feeds
set feed_wires {}
foreach net_name $grid_nets {
  dict set feed_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set m7_layer [$tech findLayer M7]
set lengthened 0
set feed_vias {}
foreach feed $placed {
  lassign $feed net_name side x_end ends rect
  lassign $rect x_low y_low x_high y_high
  set x [expr {($x_low + $x_high) / 2}]
  set swire [dict get $feed_wires $net_name]
  odb::dbSBox_create $swire $m7_layer {*}$rect STRIPE
  set vias {}

  # Stack onto every rail of the net along the feed
  dict for {key spans} $rails {
    lassign $key net y
    if {$net ne $net_name || $y < $y_low || $y > $y_high} continue
    foreach span $spans {
      if {[lindex $span 0] > $x - $m2_reach || [lindex $span 1] < $x + $m2_reach} continue
      foreach item $stack_pattern {
        if {[lindex $item 0] eq "via"} {
          lappend vias [odb::dbSBox_create $swire [lindex $item 1] $x $y [lindex $item 2]]
        } else {
          lassign $item kind layer type dx_low dy_low dx_high dy_high
          odb::dbSBox_create $swire $layer [expr {$x + $dx_low}] [expr {$y + $dy_low}] \
            [expr {$x + $dx_high}] [expr {$y + $dy_high}] $type
        }
      }
    }
  }

  # Join every M8 strap of the net along the feed
  # Each line of M8 straps is joined through the strap that covers the
  # feed, or else through the nearest one, lengthened to the feed's far edge.
  set lines {}
  foreach strap [own_straps $net_name $y_low $y_high] {
    dict lappend lines [lindex $strap 2] $strap
  }
  dict for {line straps} $lines {
    set nearest {}
    foreach strap $straps {
      set short [expr {max([lindex $strap 1] - $x_low, $x_high - [lindex $strap 3], 0)}]
      if {$nearest eq {} || $short < [lindex $nearest 0]} {
        set nearest [list $short $strap]
      }
    }
    lassign $nearest short strap
    lassign $strap box sx_low sy_low sx_high sy_high
    if {$short > 0} {
      set long [list [expr {min($sx_low, $x_low)}] $sy_low [expr {max($sx_high, $x_high)}] $sy_high]
      if {[lindex $long 0] < [$die xMin] + $clearance || [lindex $long 2] > [$die xMax] - $clearance} continue
      if {[overlaps $long [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] $clearance]} continue
      set strap_wire [$box getSWire]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set index [lsearch -exact [dict get $m8_straps $net_name] $strap]
      odb::dbSBox_destroy $box
      set box [odb::dbSBox_create $strap_wire $layer {*}$long $type]
      dict set m8_straps $net_name [lreplace [dict get $m8_straps $net_name] $index $index [list $box {*}$long]]
      incr lengthened
    }
    lappend vias [odb::dbSBox_create $swire $mesh_via $x [expr {($sy_low + $sy_high) / 2}] STRIPE]
  }
  lappend feed_vias [list $net_name $side $x_end $ends $rect $vias]
}

# Apply a kept fault
if {[info exists ::env(PDN_INJECT)]} {
  source $::env(PDN_INJECT)
}

# Check the feeds
# Each stack must stand on a rail of the feed's net and each M7 to M8 via
# under an M8 strap of it, and no via may touch a shape of the other net on
# the layer it lands on. Every feed needs both.
proc shapes_on {net_name layer_name} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc landing {shapes rect} {
  lassign $rect x_low y_low x_high y_high
  set covered 0
  set touched 0
  foreach box $shapes {
    if {![overlaps $rect $box]} continue
    incr touched
    lassign $box bx_low by_low bx_high by_high
    if {$bx_low <= $x_low && $by_low <= $y_low && $bx_high >= $x_high && $by_high >= $y_high} {
      incr covered
    }
  }
  return [list $covered $touched]
}
proc landing_box {box layer_name} {
  set via [$box getBlockVia]
  lassign [$box getViaXY] x y
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getName] eq $layer_name} {
      return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
}
set landings {}
foreach net_name $grid_nets {
  foreach layer_name {M2 M8} {
    dict set landings $net_name $layer_name [shapes_on $net_name $layer_name]
  }
}
set failures 0
set counts {}
foreach feed $feed_vias {
  lassign $feed net_name side x_end ends rect vias
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set rail_vias 0
  set mesh_vias 0
  set wrong 0
  foreach box $vias {
    lassign [via_layers $box] bottom top
    if {$bottom eq "M2"} {
      set layer_name M2
      incr rail_vias
    } elseif {$bottom eq "M7" && $top eq "M8"} {
      set layer_name M8
      incr mesh_vias
    } else {
      continue
    }
    set land [landing_box $box $layer_name]
    lassign [landing [dict get $landings $net_name $layer_name] $land] own_covered
    lassign [landing [dict get $landings $other $layer_name] $land] other_covered other_touched
    if {$own_covered == 0 || $other_touched > 0} {
      incr wrong
    }
  }
  lassign $rect x_low y_low x_high y_high
  puts [format "pdn: %s feed at x %s um, y %s to %s um, for %d %s ends at x %s um: %d rail stacks, %d M8 vias, %d off its net" \
    $net_name [microns [expr {($x_low + $x_high) / 2}]] [microns $y_low] [microns $y_high] \
    $ends $side [microns $x_end] $rail_vias $mesh_vias $wrong]
  set faults {}
  if {$rail_vias == 0} {
    lappend faults "no rail stack"
  }
  if {$mesh_vias == 0} {
    lappend faults "no M8 via"
  }
  if {$wrong > 0} {
    lappend faults "$wrong vias off its net"
  }
  if {$faults ne {}} {
    puts "pdn: FAIL $net_name feed at x [microns [expr {($x_low + $x_high) / 2}]] um: [join $faults {, }]"
    incr failures
  }
  dict incr counts "$net_name feeds"
  dict incr counts "$net_name ends" $ends
  dict incr counts "$net_name stacks" $rail_vias
  dict incr counts "$net_name mesh" $mesh_vias
}

# Check that no long end is left
collect_grid
foreach net_name $grid_nets {
  set longest 0
  foreach end [rail_ends $net_name] {
    set longest [expr {max($longest, [lindex $end 3])}]
  }
  set kinds [lmap kind {sram keep-out edge} {
    expr {[dict exists $bounds "$net_name $kind"] ? "[dict get $bounds "$net_name $kind"] at the [expr {$kind eq {sram} ? {SRAM halos} : $kind}]" : [continue]}
  }]
  foreach item {feeds ends stacks mesh} {
    if {![dict exists $counts "$net_name $item"]} {
      dict set counts "$net_name $item" 0
    }
  }
  puts [format "pdn: %s %d feeds for %d rail ends (%s), %d rail stacks, %d M7 to M8 vias, longest end now %s um" \
    $net_name [dict get $counts "$net_name feeds"] [dict get $counts "$net_name ends"] [join $kinds {, }] \
    [dict get $counts "$net_name stacks"] [dict get $counts "$net_name mesh"] [microns $longest]]
  if {$longest > $end_limit} {
    puts "pdn: FAIL $net_name keeps a rail end of [microns $longest] um, over $feed_end_limit um"
    incr failures
  }
}
puts "pdn: $lengthened M8 straps lengthened to a feed"
if {$failures > 0} {
  exit 1
}

# Count the grid shapes by layer
set block [ord::get_db_block]
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
}
puts "pdn: straps by layer $shapes"
foreach layer $power_layers {
  if {![dict exists $shapes $layer]} {
    puts "pdn: no straps on $layer"
    exit 1
  }
}

# Check the keep-out is clear of the grid
set keepout [[lindex [$block getBlockages] 0] getBBox]
set inside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} continue
      if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
      incr inside
    }
  }
}
puts "pdn: $inside grid shapes inside the keep-out"
if {$inside > 0} {
  exit 1
}

write_db [stage_file STAGE_OUTPUT 2_2_pdn.odb]
