# A spare flop behind a clock gate
# The first spare flop is moved from its leaf of the ungated tree to the
# output of the first register clock gate.
set block [ord::get_db_block]
set flop ""
set gate ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$flop eq "" && [string match ${spare_prefix}* $name] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
  }
  if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]] && ![string match $divider_gate_name $name]} {
    set gate $inst
  }
}
if {$flop eq "" || $gate eq ""} {
  puts "clock_spare_gated: no spare flop or no register clock gate"
  exit 1
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "clock_spare_gated: [$flop getName] now behind [$gate getName]"
