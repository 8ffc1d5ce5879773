{
  "top": "rqs_sorter",
  "files": [
    "rtl/rqs_pkg.sv",
    "rtl/rqs_apb.sv",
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
    "rtl/rqs_east.sv",
    "rtl/rqs_east_dispatch.sv",
    "rtl/rqs_east_landing.sv",
    "rtl/rqs_ram_ray.sv",
    "rtl/rqs_ram_stage.sv",
    "rtl/rqs_ram_tag.sv",
    "rtl/rqs_reset.sv",
    "rtl/rqs_round_robin.sv",
    "rtl/rqs_sorter.sv",
    "rtl/rqs_sync.sv",
    "rtl/rqs_west.sv",
    "rtl/rqs_west_port.sv"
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
      "tb/rqs_model.sv",
      "tb/rqs_tb.sv"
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
  "model": "tb/rqs_model.sv",
  "macros": [
    "rqs_bank",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs_sorter/config.mk",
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
