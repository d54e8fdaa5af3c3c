source [file dirname [file normalize [info script]]]/handoff_flat.tcl

# the chip's port drivers are left out, since write_timing_model would add
# their delay to every arc
set ::timing_view_without_drivers 1
set ::clock_tree_built 1
read_sdc [input_file HANDOFF_SDC]
set_propagated_clock [all_clocks]

# The port loads come off, because the clocked-output tables would count
# them on top of the chip's own load. A load set after timing takes effect
# only once the parasitics are read again.
set_load 0 [all_outputs]
read_parasitics

write_timing_model -scene $corner -library_name vrf_top_$corner -cell_name vrf_top $::env(HANDOFF_OUT)
