# Settings with a wrong aspect

source flow/settings.tcl
set core_width 282.528
