{
  "top": "vrf_top",
  "files": [
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_bank_ram.sv",
    "rtl/vrf_pattern_ram.sv",
    "rtl/vrf_switch_stage.sv",
    "rtl/vrf_local_network.sv",
    "rtl/vrf_banks.sv",
    "rtl/vrf_pattern_store.sv",
    "rtl/vrf_ring_node.sv",
    "rtl/vrf_partition.sv",
    "rtl/vrf_spine_slice.sv",
    "rtl/vrf_spine.sv",
    "rtl/vrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrf_top_tb",
    "files": [
      "model/vrf_model_pkg.sv",
      "tb/vrf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=lanes +seed=1",
      "+test=lanes +seed=2",
      "+test=ring +seed=1",
      "+test=ring +seed=2",
      "+test=parity +seed=1",
      "+test=parity +seed=2",
      "+test=named +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "vrf_partition",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vrf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_permute_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
