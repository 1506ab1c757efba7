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
