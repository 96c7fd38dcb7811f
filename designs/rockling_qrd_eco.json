{
  "top": "rockling_qrd",
  "files": [
    "build/eco/rtl/qrd_pkg.sv",
    "build/eco/rtl/qrd_clock_gate.sv",
    "build/eco/rtl/qrd_gain_correct.sv",
    "build/eco/rtl/qrd_cordic_rotator.sv",
    "build/eco/rtl/qrd_vector_cell.sv",
    "build/eco/rtl/qrd_rotation_cell.sv",
    "build/eco/rtl/qrd_chain_link.sv",
    "build/eco/rtl/qrd_return_stage.sv",
    "build/eco/rtl/qrd_tile_control.sv",
    "build/eco/rtl/qrd_tile.sv",
    "build/eco/rtl/qrd_sync.sv",
    "build/eco/rtl/qrd_reset_sync.sv",
    "build/eco/rtl/qrd_square.sv",
    "build/eco/rtl/qrd_bank.sv",
    "build/eco/rtl/qrd_ingest_stage.sv",
    "build/eco/rtl/qrd_ingest.sv",
    "build/eco/rtl/qrd_score.sv",
    "build/eco/rtl/qrd_sequencer.sv",
    "build/eco/rtl/qrd_result.sv",
    "build/eco/rtl/qrd_ahb_regs.sv",
    "build/eco/rtl/qrd_core_crossing.sv",
    "build/eco/rtl/rockling_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rockling_qrd_tb",
    "files": [
      "build/eco/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco/model/qrd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "qrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rockling_qrd/config.mk",
    "sdc": [
      "flow/rockling_qrd/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
