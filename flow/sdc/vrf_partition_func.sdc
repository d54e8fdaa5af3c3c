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

# the macros have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# electrical limits
# 200 ps keeps every slew inside the Liberty tables (last index 320 ps) and
# under the macros' own 227 ps pin limit
set_max_transition 200 [current_design]
# a switch setting fans out to 16 two-input muxes; 32 allows it one level
set_max_fanout 32 [current_design]

# port environment
# every partition port faces a port buffer of the top or a neighbour's
# feedthrough buffer (BUFx4), and 4 fF covers that input and the channel hop
if {![info exists ::timing_view_without_drivers]} {
  # dropped while the timing views are written, because write_timing_model
  # would add the driver's delay to every arc of the view
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# hold budgets are 0 outside the ring links: the shortest context is the 5 um hop from an
# inner partition to the spine, whose wire delay is only a few ps

# command and core reset, from the spine's issue register through the south strip
set command_ports [get_ports {cmd_* rst}]
set_input_delay {*}$core_clock -max 450 $command_ports
set_input_delay {*}$core_clock -min 0 $command_ports

# own forward buses to the spine (partition keeps 180 ps register to pin)
set forward_ports [get_ports {fwd_data[*] fwd_switch[*]}]
set_output_delay {*}$core_clock -max 724 $forward_ports
set_output_delay {*}$core_clock -min 0 $forward_ports

# return bus from the spine (partition keeps 484 ps pin to register)
set_input_delay {*}$core_clock -max 390 [get_ports {ret_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ret_data[*]}]

# outer neighbour's buses through this partition, 200 ps from pin to pin
set thru_inputs [get_ports {thru_fwd_data_in[*] thru_fwd_switch_in[*]}]
set_input_delay {*}$core_clock -max 200 $thru_inputs
set_input_delay {*}$core_clock -min 0 $thru_inputs
set thru_outputs [get_ports {thru_fwd_data_out[*] thru_fwd_switch_out[*]}]
set_output_delay {*}$core_clock -max 474 $thru_outputs
set_output_delay {*}$core_clock -min 0 $thru_outputs
set_input_delay {*}$core_clock -max 170 [get_ports {thru_ret_data_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {thru_ret_data_in[*]}]
set_output_delay {*}$core_clock -max 504 [get_ports {thru_ret_data_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {thru_ret_data_out[*]}]

# lane cluster, north edge
set lane_outputs [get_ports {lane_opa[*] lane_opb[*]}]
set_output_delay {*}$core_clock -max 400 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs
# the north strip's share includes room for the top's hold buffers
set lane_inputs [get_ports {lane_result[*] lane_byte_en[*]}]
set_input_delay {*}$core_clock -max 450 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs

# register ring and the ring-domain resets
# A ring link runs from one partition's ring outputs straight into the next
# one's ring inputs. The outputs are held 60 ps past the mean arrival while
# the inputs assume 0, so the two levels' ring_clk trees may differ by up to
# 70 ps on a link (Egilsay-VRF specification, section Ring clock balance
# across levels).
set ring_inputs [get_ports {ring_rx_* ring_rst ring_core_rst}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 [get_ports {ring_tx_*}]
set_output_delay {*}$ring_clock -min -60 [get_ports {ring_tx_*}]

# scan ports, chain 0 on clk and chain 1 on ring_clk, with the command and
# ring budgets of the south strip
set_input_delay {*}$core_clock -max 450 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[1]}]
# With scan_en held low every scan flip-flop selects D, so no scan input
# is sampled in this mode and its setup is not checked here. Shift mode
# times these paths, and the scan enable proof shows that scan_en reaches
# the SE pin of every scan flip-flop and that the scan inputs reach only SI
# pins. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# clock domain crossings
# The row from the ring is held while its request crosses a two-flop
# synchronizer, and the core samples it one core cycle after the synchronized
# request is seen, so ring_clk to clk paths are bounded to one core period.
# Status flags and the parity index cross the other way and are captured one
# ring cycle after their synchronized flag, so clk to ring_clk paths are
# bounded to one ring period. Neither direction has a hold check.
set_max_delay 904.22 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
