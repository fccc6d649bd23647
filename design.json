{
  "top": "pasodoble_sca",
  "files": [
    "rtl/sca_sync.sv",
    "rtl/sca_reset_sync.sv",
    "rtl/sca_clock_gate.sv",
    "rtl/sca_sram_256x256.sv",
    "rtl/sca_sram_64x256.sv",
    "rtl/sca_apb_bridge.sv",
    "rtl/sca_registers.sv",
    "rtl/sca_unpack.sv",
    "rtl/sca_vector_buffer.sv",
    "rtl/sca_issue.sv",
    "rtl/sca_tracker.sv",
    "rtl/sca_lane.sv",
    "rtl/sca_bank.sv",
    "rtl/sca_export.sv",
    "rtl/pasodoble_sca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pasodoble_sca_tb",
    "files": [
      "tb/pasodoble_sca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/golden_basic.txt"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core +seed=4",
      "+test=reset_apb +seed=5",
      "+test=reset_both +seed=6",
      "+test=malformed +seed=7",
      "+test=arith +seed=8 +verilator+rand+reset+2",
      "+test=window +seed=9",
      "+test=schedule +seed=10",
      "+test=golden +seed=11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pasodoble_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 264
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
