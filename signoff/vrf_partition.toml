include = "signoff/vrf_partition.limits.toml"
design = "designs/vrf_partition.json"

[files]
synth = "build/vrf_partition/1_synth.v"
odb = "build/vrf_partition/final.odb"
gds = "build/vrf_partition/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"
