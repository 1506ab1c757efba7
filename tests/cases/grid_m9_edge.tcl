# Mesh strap against the outline

# Add a 2 um VSS strap on M9 0.5 um inside the north edge, across the width
# of the die, as a mesh without clearance would draw it.
set edge_net [[ord::get_db_block] findNet VSS]
set edge_wire [lindex [$edge_net getSWires] 0]
set edge_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set edge_top [[[ord::get_db_block] getDieArea] yMax]
odb::dbSBox_create $edge_wire [[ord::get_db_tech] findLayer M9] \
  [expr {2 * $edge_dbu}] [expr {$edge_top - 5 * $edge_dbu / 2}] [expr {230 * $edge_dbu}] [expr {$edge_top - $edge_dbu / 2}] STRIPE
