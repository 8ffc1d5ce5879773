{
  "top": "rqs_sorter",
  "files": [
    "build/grade_900mhz/src/rtl/rqs_pkg.sv",
    "build/grade_900mhz/src/rtl/rqs_apb.sv",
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
    "build/grade_900mhz/src/rtl/rqs_east.sv",
    "build/grade_900mhz/src/rtl/rqs_east_dispatch.sv",
    "build/grade_900mhz/src/rtl/rqs_east_landing.sv",
    "build/grade_900mhz/src/rtl/rqs_ram_ray.sv",
    "build/grade_900mhz/src/rtl/rqs_ram_stage.sv",
    "build/grade_900mhz/src/rtl/rqs_ram_tag.sv",
    "build/grade_900mhz/src/rtl/rqs_reset.sv",
    "build/grade_900mhz/src/rtl/rqs_round_robin.sv",
    "build/grade_900mhz/src/rtl/rqs_sorter.sv",
    "build/grade_900mhz/src/rtl/rqs_sync.sv",
    "build/grade_900mhz/src/rtl/rqs_west.sv",
    "build/grade_900mhz/src/rtl/rqs_west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/grade_900mhz/src/tb/rqs_model.sv",
      "build/grade_900mhz/src/tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=latency +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+1 +period_ns=1.111",
      "+test=directed_a +start=power_up +verilator+rand+reset+2 +verilator+seed+2 +period_ns=1.111",
      "+test=directed_b +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+3 +period_ns=1.111",
      "+test=random +seed=1 +threshold=16 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+4 +period_ns=1.111",
      "+test=random +seed=2 +threshold=1 +start=power_up +verilator+rand+reset+2 +verilator+seed+5 +period_ns=1.111",
      "+test=random +seed=3 +threshold=8 +changes=1 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+6 +period_ns=1.111",
      "+test=resets +seed=1 +period_ns=1.111",
      "+test=resets +seed=2 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.111",
      "+test=sweep +seed=4 +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+8 +period_ns=1.111",
      "+test=apb +seed=5 +start=power_up +verilator+rand+reset+2 +verilator+seed+9 +period_ns=1.111",
      "+test=defaults +start=power_up +pclk=late +verilator+rand+reset+2 +verilator+seed+10 +period_ns=1.111"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_900mhz/src/tb/rqs_model.sv",
  "macros": [
    "rqs_bank",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqs_sorter/grade_900mhz.mk",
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
