{
  "top": "rqs_sorter",
  "files": [
    "build/derivative_64/src/rtl/rqs_pkg.sv",
    "build/derivative_64/src/rtl/rqs_apb.sv",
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
    "build/derivative_64/src/rtl/rqs_east.sv",
    "build/derivative_64/src/rtl/rqs_east_dispatch.sv",
    "build/derivative_64/src/rtl/rqs_east_landing.sv",
    "build/derivative_64/src/rtl/rqs_ram_ray.sv",
    "build/derivative_64/src/rtl/rqs_ram_stage.sv",
    "build/derivative_64/src/rtl/rqs_ram_tag.sv",
    "build/derivative_64/src/rtl/rqs_reset.sv",
    "build/derivative_64/src/rtl/rqs_round_robin.sv",
    "build/derivative_64/src/rtl/rqs_sorter.sv",
    "build/derivative_64/src/rtl/rqs_sync.sv",
    "build/derivative_64/src/rtl/rqs_west.sv",
    "build/derivative_64/src/rtl/rqs_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqs_tb",
    "files": [
      "build/derivative_64/src/tb/rqs_model.sv",
      "build/derivative_64/src/tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+1",
      "+test=directed_a +start=power_up +verilator+rand+reset+2 +verilator+seed+2",
      "+test=directed_b +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=1 +threshold=16 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+4",
      "+test=random +seed=2 +threshold=1 +start=power_up +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=3 +threshold=8 +changes=1 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep +seed=4 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+8",
      "+test=apb +seed=5 +start=power_up +verilator+rand+reset+2 +verilator+seed+9",
      "+test=defaults +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/derivative_64/src/tb/rqs_model.sv",
  "macros": [
    "rqs_bank",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs_sorter/derivative_64.mk",
    "sdc": [
      "constraints/rqs_sorter.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
