include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top.power.toml"]
design = "eco/vrf_top.json"
patience = 4

[files]
synth = "build/vrf_top/1_synth.v"
odb = "build/eco/vrf_top/final.odb"
gds = "build/eco/vrf_top/final.gds"

# ECO round 1 on the released top: the sensor path and the new partition
# views; the top's own logic is unchanged
[frozen]
start = "build/vrf_top/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[macro]]
name = "vrf_partition"
lef = "build/eco/vrf_partition/views/vrf_partition.lef"
gds = "build/eco/vrf_partition/final.gds"
lib = { slow = "build/eco/vrf_partition/views/vrf_partition_SS.lib", typical = "build/eco/vrf_partition/views/vrf_partition_TT.lib", fast = "build/eco/vrf_partition/views/vrf_partition_FF.lib" }
report = "build/signoff/eco/vrf_partition/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/vrf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vrf_top_shift.sdc"]

# the steady window of the sustained permute rate (Egilsay-VRF
# specification, section Power workload)
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# operation bits 47:30 are reserved and ignored (Interface chapter, section
# Operation format)
[[allow]]
what = "unread_input"
names = ["issue_op[30]", "issue_op[31]", "issue_op[32]", "issue_op[33]", "issue_op[34]", "issue_op[35]", "issue_op[36]", "issue_op[37]", "issue_op[38]", "issue_op[39]", "issue_op[40]", "issue_op[41]", "issue_op[42]", "issue_op[43]", "issue_op[44]", "issue_op[45]", "issue_op[46]", "issue_op[47]"]
reason = "reserved operation bits, ignored by the decoder"

# resets and the spine's reset crossings (Egilsay-VRF specification,
# section Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_core_rst_sync.stage1_reg"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by a two-stage vrf_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_spine.u_ring_rst_sync.stage1_reg"]
modes = ["func"]
reason = "asynchronous ring reset, synchronized by a two-stage vrf_sync on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_spine.core_rst_q_reg", "u_spine.ring_rst_q_reg"]
modes = ["func"]
reason = "the registered core reset into the ring domain and the registered ring reset into the core, each through its own two-stage vrf_sync"

# scan inputs in func (Egilsay-VRF specification, section Scan and clock
# gating): scan_en is held low, so no scan flip-flop samples SI, and the
# func SDC does not time their setup; make scan-enable-proof shows that
# scan_en reaches every SE pin and that each scan input reaches only SI pins
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are not sampled in func, where scan_en is held low and every scan flip-flop selects D; shift mode times them against their clocks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# shift mode keeps the functional port budgets; scan ports have their own
# every port faces the chip's drivers and loads, given as BUFx4 and 4 fF

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_rx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_tx_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane*"
modes = ["shift"]
output_ns = [0.0, 0.360]

# scan chains on clk (even) and ring_clk (odd) in functional mode, 2 ns in shift
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and scan enable
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
