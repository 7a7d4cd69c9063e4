source flow/settings.tcl
source flow/checks.tcl
set read_layout_views 0
source flow/libraries.tcl
read_db $::env(VIEW_DATABASE)
set out_file $::env(VIEW_OUT)
