# A spare lost after the clock tree
# The first spare NAND is taken out of the final layout, as a stage that
# swept unloaded cells would do.
set lost ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}*_nand [$inst getName]]} {
    set lost $inst
    break
  }
}
if {$lost eq ""} {
  puts "spare_lost: no spare NAND in the layout"
  exit 1
}
puts "spare_lost: took out [$lost getName]"
odb::dbInst_destroy $lost
