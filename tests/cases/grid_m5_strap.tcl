# Grid strap on a signal layer

# Add an M5 VDD strap across the middle band, as a full-core grid would.
set strap_net [[ord::get_db_block] findNet VDD]
set strap_wire [lindex [$strap_net getSWires] 0]
set strap_dbu [[ord::get_db_block] getDbUnitsPerMicron]
odb::dbSBox_create $strap_wire [[ord::get_db_tech] findLayer M5] \
  [expr {50 * $strap_dbu}] [expr {45 * $strap_dbu}] [expr {50 * $strap_dbu + 480}] [expr {100 * $strap_dbu}] STRIPE
