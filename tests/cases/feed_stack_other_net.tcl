# Feed stack on the other net

# Drop a copy of the first VSS feed's top rail stack one row lower, onto the
# VDD rail there, as a bare stack at a rail end lands under the other net.
set case_index [lsearch -index 0 $feed_vias VSS]
lassign [lindex $feed_vias $case_index] case_net case_side case_end case_ends case_rect case_vias
set case_box {}
foreach box $case_vias {
  if {[lindex [via_layers $box] 0] ne "M2"} continue
  if {$case_box eq {} || [lindex [$box getViaXY] 1] > [lindex [$case_box getViaXY] 1]} {
    set case_box $box
  }
}
lassign [$case_box getViaXY] case_x case_y
lappend case_vias [odb::dbSBox_create [$case_box getSWire] [$case_box getBlockVia] \
  $case_x [expr {$case_y - $row_height}] STRIPE]
lset feed_vias $case_index 5 $case_vias
