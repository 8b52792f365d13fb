{
  "top": "pool_slice",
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
    "top": "pool_slice_tb",
    "files": [
      "tb/perentie_tb_pkg.sv",
      "tb/pool_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/slice_workload"
    ],
    "seconds": 40,
    "plusargs": [
      "+revision=final +test=workload",
      "+revision=final +seed=1",
      "+revision=final +seed=2",
      "+revision=final +seed=3"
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
