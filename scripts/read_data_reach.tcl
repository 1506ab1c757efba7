# Reach of the way read data
# usage: READ_DATA_DEF=def openroad -exit scripts/read_data_reach.tcl

source flow/settings.tcl
if {![info exists ::env(READ_DATA_DEF)] || ![file exists $::env(READ_DATA_DEF)]} {
  puts "FAIL: READ_DATA_DEF names no layout"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(READ_DATA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure each read-data load against its SRAM pin
# A load within 20 um in x sits in the channel that the pin faces.
set near 0
set far 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock] || ![string match *g_bank*g_way* $name]} continue
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) < 20 * $dbu} {
        incr near
      } else {
        incr far
      }
    }
  }
}
if {$near + $far == 0} {
  puts "FAIL: no way read data found"
  exit 1
}
puts "FIGURE read_data_loads_in_channel $near"
puts "FIGURE read_data_loads_beyond_channel $far"
