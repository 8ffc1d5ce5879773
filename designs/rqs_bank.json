{
  "top": "rqs_bank",
  "files": [
    "rtl/rqs_pkg.sv",
    "rtl/rqs_bank.sv",
    "rtl/rqs_bank_buckets.sv",
    "rtl/rqs_bank_compare.sv",
    "rtl/rqs_bank_entry_queue.sv",
    "rtl/rqs_bank_evict.sv",
    "rtl/rqs_bank_issue.sv",
    "rtl/rqs_bank_node_queue.sv",
    "rtl/rqs_bank_ray_store.sv",
    "rtl/rqs_bank_scan.sv",
    "rtl/rqs_bank_stations.sv",
    "rtl/rqs_bank_victim_buffer.sv",
    "rtl/rqs_clock_gate.sv",
    "rtl/rqs_ram_ray.sv",
    "rtl/rqs_ram_tag.sv"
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
      "rtl/rqs_sync.sv",
      "rtl/rqs_reset.sv",
      "rtl/rqs_round_robin.sv",
      "rtl/rqs_apb.sv",
      "rtl/rqs_west_port.sv",
      "rtl/rqs_west.sv",
      "rtl/rqs_east_landing.sv",
      "rtl/rqs_east_dispatch.sv",
      "rtl/rqs_east.sv",
      "rtl/rqs_ram_stage.sv",
      "rtl/rqs_sorter.sv",
      "tb/rqs_model.sv",
      "tb/rqs_tb.sv"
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
  "model": "tb/rqs_model.sv",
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
    "config": "flow/rqs_bank/config.mk",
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
