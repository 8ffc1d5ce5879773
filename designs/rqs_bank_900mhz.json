{
  "top": "rqs_bank",
  "files": [
    "build/grade_900mhz/src/rtl/rqs_pkg.sv",
    "build/grade_900mhz/src/rtl/rqs_bank.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_buckets.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_compare.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_entry_queue.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_evict.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_issue.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_node_queue.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_ray_store.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_scan.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_stations.sv",
    "build/grade_900mhz/src/rtl/rqs_bank_victim_buffer.sv",
    "build/grade_900mhz/src/rtl/rqs_clock_gate.sv",
    "build/grade_900mhz/src/rtl/rqs_ram_ray.sv",
    "build/grade_900mhz/src/rtl/rqs_ram_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rqs_tb",
    "files": [
      "build/grade_900mhz/src/rtl/rqs_sync.sv",
      "build/grade_900mhz/src/rtl/rqs_reset.sv",
      "build/grade_900mhz/src/rtl/rqs_round_robin.sv",
      "build/grade_900mhz/src/rtl/rqs_apb.sv",
      "build/grade_900mhz/src/rtl/rqs_west_port.sv",
      "build/grade_900mhz/src/rtl/rqs_west.sv",
      "build/grade_900mhz/src/rtl/rqs_east_landing.sv",
      "build/grade_900mhz/src/rtl/rqs_east_dispatch.sv",
      "build/grade_900mhz/src/rtl/rqs_east.sv",
      "build/grade_900mhz/src/rtl/rqs_ram_stage.sv",
      "build/grade_900mhz/src/rtl/rqs_sorter.sv",
      "build/grade_900mhz/src/tb/rqs_model.sv",
      "build/grade_900mhz/src/tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=directed_a +period_ns=1.111",
      "+test=directed_b +period_ns=1.111",
      "+test=random +seed=6 +threshold=8 +changes=1 +period_ns=1.111",
      "+test=age_scan +period_ns=1.111"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_900mhz/src/tb/rqs_model.sv",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "models/fakeregfile_32x46.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "models/fakeram_256x128.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs_bank/grade_900mhz.mk",
    "sdc": [
      "constraints/rqs_bank.sdc"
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
