include = ["signoff/vrf_partition.limits.toml", "signoff/vrf_partition.power.toml"]
design = "eco/vrf_partition.json"

[files]
synth = "build/eco/vrf_partition/1_synth.v"
odb = "build/eco/vrf_partition/final.odb"
gds = "build/eco/vrf_partition/final.gds"

# ECO round 1 on the released partition: the patched ring node's cones
# replace the old ones, and every other cell stays where it was
[frozen]
start = "build/vrf_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the old cones of the changed registers, which the patch leaves without
# loads and removes; reports/eco_patch.txt of the round lists them
except = ["_19778_", "_19781_", "_19782_", "_19787_", "_19788_", "_19790_", "_19791_", "_19792_", "_19793_", "_19794_", "_19795_", "_19796_", "_19797_", "_19798_", "_19799_", "_19800_", "_19801_", "_19802_", "_19803_", "_19804_", "_19805_", "_19806_", "_19807_", "_19808_", "_20377_", "_20378_", "_20385_", "_20386_", "_20387_", "_20400_", "place2347"]
reason = "cells of the ring node's old next-state logic for parity_clear, parity_seen and parity_seen_index, replaced by the cones of the patched netlist"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_partition_shift.sdc"]

# the macros' own draw, and the supply fed only where the top's M7 straps
# land on the partition's M6 pins (feed points in the included file)
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x128 = 2.0

# the steady window of the sustained permute rate (Egilsay-VRF
# specification, section Power workload)
workload = "test=permute,seed=3"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# clock-domain crossings between clk and ring_clk (Egilsay-VRF specification,
# section Pattern staging, commit and the ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_pattern_store.parity_clear_ack_reg", "u_pattern_store.parity_flag_reg", "u_pattern_store.row_taken_reg", "u_pattern_store.staged_reg", "u_ring_node.parity_clear_reg", "u_ring_node.row_request_reg"]
reason = "handshake flags, each into a two-stage vrf_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.row_buffer[*]_reg"]
to = ["u_pattern_store.staged_row[*]_reg"]
reason = "the row is held while row_request is high, and the clock side captures it behind the gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.row_index[*]_reg"]
to = ["u_pattern_store.staged_index[*]_reg"]
reason = "captured with the row, behind the same gate"

[[crossing]]
scheme = "qualified"
from = ["u_pattern_store.parity_index[*]_reg"]
to = ["u_ring_node.parity_seen_index[*]_reg"]
reason = "the index is held from the first error until the clear, and the ring side copies it once it sees the synchronized parity flag"

# port budgets of the bus plan, at the mean clock arrival, in every mode
# every port faces a top port buffer or a neighbour's feedthrough buffer

# command and core reset from the spine's issue register
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# own forward buses to the spine
[[timing.port]]
name = "fwd_*"
output_ns = [0.0, 0.724]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# return bus from the spine
[[timing.port]]
name = "ret_data*"
input_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# outer neighbour's buses through the feedthrough
[[timing.port]]
name = "thru_fwd_data_in*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "thru_fwd_switch_in*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "thru_fwd_data_out*"
output_ns = [0.0, 0.474]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "thru_fwd_switch_out*"
output_ns = [0.0, 0.474]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "thru_ret_data_in*"
input_ns = [0.0, 0.17]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "thru_ret_data_out*"
output_ns = [0.0, 0.504]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# lane cluster
[[timing.port]]
name = "lane_opa*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane_opb*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane_result*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane_byte_en*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# register ring and the ring-domain resets; the ring outputs are held 60 ps,
# since a ring link runs from one ring node straight to the next
[[timing.port]]
name = "ring_rx_*"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_rst"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_core_rst"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_tx_*"
output_ns = [-0.06, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan chains: chain 0 on clk with the command budget, chain 1 on ring_clk with the ring budget
[[timing.port]]
name = "scan_in[0]"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[0]"
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks and scan enable
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
