# ------------------------------------------------------------------
# abstract.tcl
# Abstract LEF of a routed level
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_db $::env(VIEW_SOURCE)

# A level routes on every layer up to its top layer, so each occupied
# layer is blocked over the whole outline and only the pins stay open
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
