{
  "top": "lpe_editor",
  "files": [
    "build/final/src/rtl/common/lpe_pkg.sv",
    "build/final/src/rtl/editor/lpe_editor_pkg.sv",
    "build/final/src/rtl/common/lpe_skid_buffer.sv",
    "build/final/src/rtl/common/lpe_clock_gate.sv",
    "build/final/src/rtl/editor/lpe_editor_rotator.sv",
    "build/final/src/rtl/editor/lpe_editor_channel.sv",
    "build/final/src/rtl/editor/lpe_editor_regs.sv",
    "build/final/src/rtl/editor/lpe_editor.sv"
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
    "top": "lpe_editor_tb",
    "files": [
      "build/final/src/tb/lpe_tb_pkg.sv",
      "build/final/src/tb/lpe_editor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=rate",
      "+test=random +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpe_editor/config.mk",
    "sdc": [
      "constraints/lpe_editor/flow.sdc",
      "constraints/lpe_editor/clocks.sdc",
      "constraints/lpe_editor/ports.sdc"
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
