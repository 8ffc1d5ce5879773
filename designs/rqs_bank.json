{
  "top": "rqs_bank",
  "files": ["rtl/rqs_pkg.sv", "rtl/rqs_bank.sv", "rtl/rqs_ram_tag.sv", "rtl/rqs_ram_ray.sv", "rtl/rqs_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "rqs_tb",
    "files": ["rtl/rqs_sorter.sv", "rtl/rqs_ram_stage.sv", "rtl/rqs_sync.sv", "tb/rqs_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": null,
  "model": null,
  "macros": ["fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rqs_bank/config.mk", "sdc": ["constraints/rqs_bank.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
