# ------------------------------------------------------------------
# abstract_lane.tcl
# Lane abstract LEF for placement at the top
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/lane_settings.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_db $::env(VIEW_SOURCE)

# The lane routes on every layer up to M6, so each occupied layer is
# blocked over the whole outline and only the pins stay open
write_abstract_lef -bloat_occupied_layers $view_dir/lane.lef
