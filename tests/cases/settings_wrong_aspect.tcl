# Settings with a wrong aspect

source flow/settings.tcl
set die_width 282.528
