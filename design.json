{
  "top": "multicast_table",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_pin.sv",
    "rtl/table_sram.sv",
    "rtl/table_bank.sv",
    "rtl/bank_switch.sv",
    "rtl/switch_cluster.sv",
    "rtl/lookup_lane.sv",
    "rtl/egress_slice.sv",
    "rtl/update_engine.sv",
    "rtl/multicast_table.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "multicast_table_tb",
    "files": [
      "tb/multicast_table_model.sv",
      "tb/multicast_table_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=window",
      "+test=readwrite",
      "+test=reset",
      "+test=malformed",
      "+test=backtoback",
      "+test=burst",
      "+test=bits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/multicast_table_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/multicast_table.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
