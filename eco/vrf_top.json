{
  "top": "vrf_top",
  "files": [
    "build/eco/src/rtl/vrf_clock_gate.sv",
    "build/eco/src/rtl/vrf_sync.sv",
    "build/eco/src/rtl/vrf_bank_ram.sv",
    "build/eco/src/rtl/vrf_pattern_ram.sv",
    "build/eco/src/rtl/vrf_switch_stage.sv",
    "build/eco/src/rtl/vrf_local_network.sv",
    "build/eco/src/rtl/vrf_banks.sv",
    "build/eco/src/rtl/vrf_pattern_store.sv",
    "build/eco/src/rtl/vrf_ring_node.sv",
    "build/eco/src/rtl/vrf_partition.sv",
    "build/eco/src/rtl/vrf_spine_slice.sv",
    "build/eco/src/rtl/vrf_spine.sv",
    "build/eco/src/rtl/vrf_top.sv"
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
      "build/eco/src/tb/vrf_top_tb.sv"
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
