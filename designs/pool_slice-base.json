{
  "top": "pool_slice",
  "files": [
    "rtl/common/perentie_pkg.sv",
    "rtl/revision/base/perentie_rev_pkg.sv",
    "rtl/common/perentie_clock_gate.sv",
    "rtl/common/perentie_clock_mux.sv",
    "rtl/common/perentie_reset_sync.sv",
    "rtl/common/perentie_sync.sv",
    "rtl/common/booth_encode.sv",
    "rtl/common/booth_mac.sv",
    "rtl/common/carry_save_adder.sv",
    "rtl/pool_slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.925,
      "target_ns": 0.925
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "perentie_tbr_tb",
    "files": [
      "rtl/resolve_engine/*.sv",
      "rtl/top/*.sv",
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
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pool_slice.mk",
    "sdc": [
      "constraints/pool_slice_func.sdc",
      "constraints/pool_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
