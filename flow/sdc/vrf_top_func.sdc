# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 904.22 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan_en is held low, which also releases the ICG test enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
# 200 ps keeps every slew inside the Liberty tables (last index 320 ps) and
# under the macros' own 227 ps pin limit
set_max_transition 200 [current_design]
# a switch setting fans out to 16 two-input muxes; 32 allows it one level
set_max_fanout 32 [current_design]

# port environment
# the decoder and the lane clusters drive and receive every port through a
# port buffer of their own (BUFx4), and 4 fF covers that input and the
# abutting wire
if {![info exists ::timing_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# decoder issue interface
set issue_ports [get_ports {issue_valid issue_op[*]}]
set_input_delay {*}$core_clock -max 450 $issue_ports
set_input_delay {*}$core_clock -min 0 $issue_ports

# lane clusters, north edge
set lane_inputs [get_ports {lane*_result[*] lane*_byte_en[*]}]
set_input_delay {*}$core_clock -max 320 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set lane_outputs [get_ports {lane*_opa[*] lane*_opb[*]}]
set_output_delay {*}$core_clock -max 360 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_rx_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rx_*}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_tx_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_tx_*}]

# asynchronous resets
# Each reset enters a two-flop synchronizer in the spine. Its release is
# bounded to one period of that synchronizer's clock, so that it settles at
# the first stage within the cycle, and it has no hold check. The zero input
# delay only gives the port an arrival on its synchronizer's clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 904.22 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# scan ports: chains 0 to 7 on the partitions, 8 and 9 in the spine, even
# chains on clk and odd chains on ring_clk, with the issue and ring budgets
# of the south strip
set core_chains {0 2 4 6 8}
set ring_chains {1 3 5 7 9}
foreach {chains clock budget} [list $core_chains $core_clock 450 $ring_chains $ring_clock 2000] {
  set inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}$clock -max $budget $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $budget $outputs
  set_output_delay {*}$clock -min 0 $outputs
}
# With scan_en held low every scan flip-flop selects D, so no scan input
# is sampled in this mode and its setup is not checked here. Shift mode
# times these paths, and the scan enable proof shows that scan_en reaches
# the SE pin of every scan flip-flop and that the scan inputs reach only SI
# pins. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# clock domain crossings
# Flush (ring reset into the core) and the core reset into the ring domain
# cross through two-flop synchronizers, as do the partitions' row handshakes.
# Data that is held for a handshake is sampled one destination cycle after
# its synchronized request, so each direction is bounded to one period of
# the capturing clock and has no hold check.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
