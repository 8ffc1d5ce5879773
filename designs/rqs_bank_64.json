{
  "top": "rqs_bank",
  "files": [
    "build/derivative_64/src/rtl/rqs_pkg.sv",
    "build/derivative_64/src/rtl/rqs_bank.sv",
    "build/derivative_64/src/rtl/rqs_bank_buckets.sv",
    "build/derivative_64/src/rtl/rqs_bank_compare.sv",
    "build/derivative_64/src/rtl/rqs_bank_entry_queue.sv",
    "build/derivative_64/src/rtl/rqs_bank_evict.sv",
    "build/derivative_64/src/rtl/rqs_bank_issue.sv",
    "build/derivative_64/src/rtl/rqs_bank_node_queue.sv",
    "build/derivative_64/src/rtl/rqs_bank_ray_store.sv",
    "build/derivative_64/src/rtl/rqs_bank_scan.sv",
    "build/derivative_64/src/rtl/rqs_bank_stations.sv",
    "build/derivative_64/src/rtl/rqs_bank_victim_buffer.sv",
    "build/derivative_64/src/rtl/rqs_clock_gate.sv",
    "build/derivative_64/src/rtl/rqs_ram_ray.sv",
    "build/derivative_64/src/rtl/rqs_ram_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/derivative_64/src/rtl/rqs_sync.sv",
      "build/derivative_64/src/rtl/rqs_reset.sv",
      "build/derivative_64/src/rtl/rqs_round_robin.sv",
      "build/derivative_64/src/rtl/rqs_apb.sv",
      "build/derivative_64/src/rtl/rqs_west_port.sv",
      "build/derivative_64/src/rtl/rqs_west.sv",
      "build/derivative_64/src/rtl/rqs_east_landing.sv",
      "build/derivative_64/src/rtl/rqs_east_dispatch.sv",
      "build/derivative_64/src/rtl/rqs_east.sv",
      "build/derivative_64/src/rtl/rqs_ram_stage.sv",
      "build/derivative_64/src/rtl/rqs_sorter.sv",
      "build/derivative_64/src/tb/rqs_model.sv",
      "build/derivative_64/src/tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed_a",
      "+test=directed_b",
      "+test=random +seed=6 +threshold=8 +changes=1",
      "+test=age_scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/derivative_64/src/tb/rqs_model.sv",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "models/fakeregfile_32x46.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "models/fakeregfile_64x64.sv"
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
    "config": "flow/rqs_bank/derivative_64.mk",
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
