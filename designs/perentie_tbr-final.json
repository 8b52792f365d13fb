{
  "top": "perentie_tbr",
  "files": [
    "rtl/common/perentie_pkg.sv",
    "rtl/revision/final/perentie_rev_pkg.sv",
    "rtl/common/perentie_clock_gate.sv",
    "rtl/common/perentie_clock_mux.sv",
    "rtl/common/perentie_reset_sync.sv",
    "rtl/common/perentie_sync.sv",
    "rtl/common/booth_encode.sv",
    "rtl/common/booth_mac.sv",
    "rtl/common/carry_save_adder.sv",
    "rtl/pool_slice/*.sv",
    "rtl/resolve_engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.925,
      "target_ns": 0.925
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
    "top": "perentie_tbr_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeram7_64x28.sv",
      "tb/perentie_tb_pkg.sv",
      "tb/tile_driver.sv",
      "tb/pixel_checker.sv",
      "tb/ring_agent.sv",
      "tb/port_checks.sv",
      "tb/perentie_tbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=frames",
      "+test=mesh_late",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_core_reset",
      "+test=error_retire",
      "+test=error_framing",
      "+test=error_deadlock",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/perentie_model.py",
  "macros": [
    "pool_slice",
    "resolve_engine",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/perentie_tbr.mk",
    "sdc": [
      "constraints/perentie_tbr_func.sdc",
      "constraints/perentie_tbr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
