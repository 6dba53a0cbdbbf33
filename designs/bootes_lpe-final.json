{
  "top": "bootes_lpe",
  "files": [
    "build/final/src/rtl/common/lpe_pkg.sv",
    "build/final/src/rtl/lane/lpe_lane_pkg.sv",
    "build/final/src/rtl/editor/lpe_editor_pkg.sv",
    "build/final/src/rtl/common/lpe_reset_sync.sv",
    "build/final/src/rtl/common/lpe_sync2.sv",
    "build/final/src/rtl/common/lpe_sram_256x64.sv",
    "build/final/src/rtl/common/lpe_sram_256x128.sv",
    "build/final/src/rtl/common/lpe_clock_gate.sv",
    "build/final/src/rtl/lane/lpe_secded_encoder.sv",
    "build/final/src/rtl/lane/lpe_secded_syndrome.sv",
    "build/final/src/rtl/lane/lpe_secded_corrector.sv",
    "build/final/src/rtl/lane/lpe_lane_nexthop.sv",
    "build/final/src/rtl/lane/lpe_lane_tunnel.sv",
    "build/final/src/rtl/lane/lpe_lane_adjacency.sv",
    "build/final/src/rtl/lane/lpe_lane_contexts.sv",
    "build/final/src/rtl/lane/lpe_lane_resolver.sv",
    "build/final/src/rtl/lane/lpe_lane_header.sv",
    "build/final/src/rtl/lane/lpe_lane_registers.sv",
    "build/final/src/rtl/lane/lpe_lane.sv",
    "build/final/src/rtl/common/lpe_skid_buffer.sv",
    "build/final/src/rtl/editor/lpe_editor_rotator.sv",
    "build/final/src/rtl/editor/lpe_editor_channel.sv",
    "build/final/src/rtl/editor/lpe_editor_regs.sv",
    "build/final/src/rtl/editor/lpe_editor.sv",
    "build/final/src/rtl/top/lpe_ring_access.sv",
    "build/final/src/rtl/top/lpe_ring_node.sv",
    "build/final/src/rtl/top/lpe_hdr_reg.sv",
    "build/final/src/rtl/top/lpe_top_regs.sv",
    "build/final/src/rtl/top/bootes_lpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "bootes_lpe_tb",
    "files": [
      "build/final/src/tb/lpe_tb_pkg.sv",
      "build/final/src/tb/bootes_lpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=final_workload",
      "+test=random +case=final_entropy",
      "+test=review +case=final_review",
      "+test=random +case=final_off",
      "+test=random +seed=1",
      "+test=errors",
      "+test=ecc",
      "+test=ring",
      "+test=reset_core +case=final_entropy",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers +case=final_entropy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpe_model.py",
  "macros": [
    "lpe_lane",
    "lpe_editor",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bootes_lpe/config.mk",
    "sdc": [
      "constraints/bootes_lpe/flow.sdc",
      "constraints/bootes_lpe/clocks.sdc",
      "constraints/bootes_lpe/ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Centaur Verification Approach, section ECC Example"
    ]
  }
}
