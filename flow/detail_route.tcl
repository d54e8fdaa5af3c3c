set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/route.tcl

set report_dir $build_dir/reports
lassign [split [dict get $signal_layers $design] -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $detail_route_iterations \
  -output_drc $report_dir/route_drc.rpt -verbose 1

write_db $::env(OUTPUT)
