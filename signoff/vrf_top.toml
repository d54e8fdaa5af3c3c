include = "signoff/vrf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vrf_top/1_synth.v"
odb = "build/vrf_top/final.odb"
gds = "build/vrf_top/final.gds"

[[macro]]
name = "vrf_partition"
lef = "build/vrf_partition/views/vrf_partition.lef"
gds = "build/vrf_partition/final.gds"
lib = { slow = "build/vrf_partition/views/vrf_partition_SS.lib", typical = "build/vrf_partition/views/vrf_partition_TT.lib", fast = "build/vrf_partition/views/vrf_partition_FF.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"
