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
# Rails on M1 and M2 climb through sparse M5, M6 and M7 straps to the M8 and
# M9 mesh, which carries the supply pins. The straps end on the die edge,
# since the die is the core and pdngen's default overshoots it by 9 nm.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and wider spacing on V8 than the
# default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macro supply pins
# The SRAM supplies are horizontal M4 bars. Each macro gets M5 straps at the
# core's pitch that drop onto the bars and join the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $way_master $walk_cache_master] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width [lindex $m5_strap 0] -pitch [lindex $m5_strap 1] \
  -offset [lindex $m5_strap 2] -spacing [expr {[lindex $m5_strap 1] / 2 - [lindex $m5_strap 0]}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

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
