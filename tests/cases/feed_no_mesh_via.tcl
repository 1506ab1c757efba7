# Feed without a via to M8

# Take the M7 to M8 vias off the first VSS feed, which leaves its rail
# stacks joined to nothing above.
set case_index [lsearch -index 0 $feed_vias VSS]
set case_vias {}
foreach box [lindex $feed_vias $case_index 5] {
  if {[via_layers $box] eq {M7 M8}} {
    odb::dbSBox_destroy $box
  } else {
    lappend case_vias $box
  }
}
lset feed_vias $case_index 5 $case_vias
