{
  "top": "rqs_sorter",
  "files": [
    "rtl/rqs_pkg.sv",
    "rtl/rqs_sync.sv",
    "rtl/rqs_clock_gate.sv",
    "rtl/rqs_ram_tag.sv",
    "rtl/rqs_ram_ray.sv",
    "rtl/rqs_ram_stage.sv",
    "rtl/rqs_bank.sv",
    "rtl/rqs_sorter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rqs_tb",
    "files": ["tb/rqs_model.sv", "tb/rqs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rqs_model.sv",
  "macros": [
    {"name": "fakeregfile_32x46", "model": ["models/fakeregfile_32x46.sv"]},
    {"name": "fakeregfile_128x64", "model": ["models/fakeregfile_128x64.sv"]},
    {"name": "fakeram_256x128", "model": ["models/fakeram_256x128.sv"]}
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
