# Spares on the band grid alone
# The channel clusters are taken out, so that the floorplan check sees the
# grid without them. The north ends of the channels are then far from every
# cluster.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^${spare_prefix}(north|south)\[0-9\]+_" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares_grid_only: took out $removed channel spares"
