source [file dirname [file normalize [info script]]]/settings/platform.tcl

# the top alone, with the partition as its slow timing model
suppress_msg 1212
foreach lib [concat [corner_libs SS] $macro_libs $::env(HANDOFF_PARTITION_VIEWS)/vrf_partition_SS.lib] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design vrf_top
read_sdc $::env(HANDOFF_SDC_FILE)

set handle [open $::env(HANDOFF_FIGURES) w]
foreach clock [all_clocks] {
  puts $handle "clock [get_name $clock] [format %.4f [get_property $clock period]]"
}
puts $handle "complete"
close $handle
