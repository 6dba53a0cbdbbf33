{
  "top": "bootes_lpe",
  "files": [
    "rtl/common/lpe_pkg.sv",
    "rtl/lane/lpe_lane_pkg.sv",
    "rtl/editor/lpe_editor_pkg.sv",
    "rtl/common/lpe_reset_sync.sv",
    "rtl/common/lpe_sync2.sv",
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
    "rtl/lane/lpe_lane.sv",
    "rtl/common/lpe_skid_buffer.sv",
    "rtl/editor/lpe_editor_rotator.sv",
    "rtl/editor/lpe_editor_channel.sv",
    "rtl/editor/lpe_editor_regs.sv",
    "rtl/editor/lpe_editor.sv",
    "rtl/top/lpe_ring_access.sv",
    "rtl/top/lpe_ring_node.sv",
    "rtl/top/lpe_hdr_reg.sv",
    "rtl/top/lpe_top_regs.sv",
    "rtl/top/bootes_lpe.sv"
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
      "tb/lpe_tb_pkg.sv",
      "tb/bootes_lpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=ecc",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review",
      "+test=registers"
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
