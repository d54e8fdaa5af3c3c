source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
estimate_parasitics -placement

# timing at the slow corner, hold at the fast corner with ideal clocks
set handle [open $report_dir/timing.txt w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
close $handle
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt
check_setup -verbose > $report_dir/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# cells, area and threshold mix
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set handle [open $report_dir/design.txt w]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "placed_cells %d" $cell_count]
puts $handle [format "scan_flops %d" $flops]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "tap_area_um2 %.1f" $tap_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {flavour count} $counts {
  puts $handle [format "vt_%s_pct %.1f" [string tolower ${flavour}vt] [expr {100.0 * $count / $cell_count}]]
}
close $handle

# routing congestion estimate
set_routing_layers -signal [dict get $signal_layers $design]
set_global_routing_layer_adjustment M2-[lindex [split [dict get $signal_layers $design] -] 1] $routing_adjustment
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $report_dir/congestion.rpt -verbose

# layout picture, without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution [expr {[[$block getDieArea] dx] > 300 * $dbu ? 0.25 : 0.1}] $report_dir/layout.png
