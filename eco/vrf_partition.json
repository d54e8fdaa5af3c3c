{
  "top": "vrf_partition",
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
    "build/eco/src/rtl/vrf_partition.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    },
    {
      "port": "ring_core_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "vrf_partition_tb",
    "files": [
      "build/eco/src/tb/vrf_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=stations +seed=1",
      "+test=regfile +seed=2",
      "+test=permute +seed=3",
      "+test=patterns +seed=4",
      "+test=parity +seed=5",
      "+test=ring +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=stations +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vrf_partition_func.sdc"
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
