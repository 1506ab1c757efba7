# Scan flop swap

source flow/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file STAGE_INPUT 2_2_pdn.odb]
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "scan_swap: no scan_en net"
  exit 1
}

# Replace one flop by its scan twin
# odb refuses swapMaster between masters with different pins, so the flop is
# rebuilt under its own name at its own place with D, CLK and QN carried over.
proc replace_flop {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  return $scan_inst
}

# Swap every flop but the synchronizer stages
# SI is tied to scan_en until the chains are stitched after global placement.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} continue
  set name [string map {\\ {}} [$inst getName]]
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_flop_map $master_name]} {
    lappend refused "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set scan_inst [replace_flop $inst $scan_master]
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}

# Report the swap
puts "scan_swap: $swapped flops swapped, [llength $kept] kept: [join $kept {, }]"
if {[llength $refused] > 0} {
  puts "scan_swap: [llength $refused] flops have no scan twin:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  exit 1
}
if {[llength $kept] != 4} {
  puts "scan_swap: expected the two stages of two reset synchronizers, found [llength $kept]"
  exit 1
}

# Connect the new flops to the supplies
global_connect

set output [stage_file STAGE_OUTPUT 2_floorplan.odb]
write_db $output
write_def [file rootname $output].def
