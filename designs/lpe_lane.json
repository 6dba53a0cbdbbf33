{
  "top": "lpe_lane",
  "files": [
    "rtl/common/lpe_pkg.sv",
    "rtl/lane/lpe_lane_pkg.sv",
    "rtl/common/lpe_sram_256x64.sv",
    "rtl/common/lpe_sram_256x128.sv",
    "rtl/common/lpe_clock_gate.sv",
    "rtl/lane/lpe_secded_encoder.sv",
    "rtl/lane/lpe_secded_syndrome.sv",
    "rtl/lane/lpe_secded_corrector.sv",
    "rtl/lane/lpe_lane_nexthop.sv",
    "rtl/lane/lpe_lane_tunnel.sv",
    "rtl/lane/lpe_lane_adjacency.sv",
    "rtl/lane/lpe_lane_contexts.sv",
    "rtl/lane/lpe_lane_resolver.sv",
    "rtl/lane/lpe_lane_header.sv",
    "rtl/lane/lpe_lane_registers.sv",
    "rtl/lane/lpe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpe_lane_tb",
    "files": [
      "tb/lpe_tb_pkg.sv",
      "tb/lpe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=rate",
      "+test=random",
      "+test=errors",
      "+test=ecc",
      "+test=review +lane=1",
      "+test=stall +lane=2",
      "+test=reset +lane=3",
      "+test=slots +lane=1",
      "+test=random +case=ecc_bits +lane=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpe_lane/config.mk",
    "sdc": [
      "constraints/lpe_lane/flow.sdc",
      "constraints/lpe_lane/clocks.sdc",
      "constraints/lpe_lane/ports.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Centaur Verification Approach, section ECC Example"
    ]
  }
}
