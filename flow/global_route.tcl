set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

# the partitions count as used area at the top, which already puts it over
# the partition's repair cap
if {$design eq "vrf_top"} {
  set repair_max_utilization 95
  set hold_margin_ps $top_hold_margin_ps
}

set report_dir $build_dir/reports
set top_layer [lindex [split [dict get $signal_layers $design] -] 1]
set_routing_layers -signal [dict get $signal_layers $design] -clock [dict get $clock_layers $design]
foreach {layer adjustment} $layer_adjustments {
  if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL" &&
      [string range $layer 1 end] <= [string range $top_layer 1 end]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# the congestion iterations detoured feedthrough nets by up to 150 ps, so
# the nets with the least slack keep their routes
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -critical_nets_percentage $critical_nets_pct \
  -congestion_report_file $report_dir/congestion_grt.rpt -verbose

# parasitics from the routes; the SDC is read again so that the port
# budgets take their reference pins from routed latencies
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

# the repairs' new cells are legalized without the placement stage's
# displacement cap, since the crowded corner has no free site within it
repair_design -max_utilization $repair_max_utilization -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
# a second hold pass picks up the SRAM inputs that the first leaves with
# RSZ-0064 although their setup slack is large
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt

# The timing repairs and their legalization left partition pins over the
# slew limit on the new routes (up to 276 ps), and routed wire added up to
# 17 ps more (run 10), so slew is repaired once more on the final routes.
estimate_parasitics -global_routing
repair_design -max_utilization $repair_max_utilization -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
# the slew buffers cost the forward ports up to 7 ps after routing (run 16)
repair_timing -setup -skip_buffer_removal -setup_margin $cts_setup_margin_pct -max_utilization $repair_max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_slew.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

global_connect
write_db $::env(OUTPUT)
