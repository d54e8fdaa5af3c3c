set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

set report_dir $build_dir/reports
set stage [file rootname [file tail $::env(OUTPUT)]]
set block [ord::get_db_block]

# a net with two or more pins and no wire is open
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
puts "open nets: [llength $open]"
if {[llength $open]} {
  error "[llength $open] nets have pins but no wire: [lrange $open 0 9]"
}

# the database is written before extraction, which drops the router's
# patches, and the stage that reads it takes the SPEF of the same name
write_db $::env(OUTPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef

# timing on the extraction, read back for each corner
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}
read_sdc $::env(SDC)
set handle [open $report_dir/${stage}_timing.txt w]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $handle [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -corner fast]]
unset_case_analysis [get_ports scan_en]
puts $handle [format "shift_hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $handle "open_nets [llength $open]"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
