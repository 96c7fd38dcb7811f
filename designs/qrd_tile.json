{
  "top": "qrd_tile",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_gain_correct.sv",
    "rtl/qrd_cordic_rotator.sv",
    "rtl/qrd_vector_cell.sv",
    "rtl/qrd_rotation_cell.sv",
    "rtl/qrd_chain_link.sv",
    "rtl/qrd_return_stage.sv",
    "rtl/qrd_tile_control.sv",
    "rtl/qrd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rockling_qrd_tb",
    "files": [
      "rtl/qrd_sync.sv",
      "rtl/qrd_reset_sync.sv",
      "rtl/qrd_square.sv",
      "rtl/qrd_bank.sv",
      "rtl/qrd_ingest_stage.sv",
      "rtl/qrd_ingest.sv",
      "rtl/qrd_score.sv",
      "rtl/qrd_sequencer.sv",
      "rtl/qrd_result.sv",
      "rtl/qrd_ahb_regs.sv",
      "rtl/qrd_core_crossing.sv",
      "rtl/rockling_qrd.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=users",
      "+test=corners",
      "+test=stalls +seed=1",
      "+test=malformed",
      "+test=ahb",
      "+test=core_reset +seed=2",
      "+test=fab_reset +seed=3",
      "+test=both_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=config +seed=5",
      "+test=core_reset_sweep +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=fab_reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qrd_tile/config.mk",
    "sdc": [
      "flow/qrd_tile/constraints.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
