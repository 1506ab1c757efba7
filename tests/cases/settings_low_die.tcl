# Four-bank settings on a die under the keep-out's floor

source flow/settings.tcl
set banks 4
set die_height 170.64
