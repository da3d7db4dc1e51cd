{
  "top": "txc_top",
  "files": [
    "build/eco/invalidate_done/src/rtl/common/txc_pkg.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_bank_ram.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_clock_gate.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_fifo_ram.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_miss_ram.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_reset_sync.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_sync.sv",
    "build/eco/invalidate_done/src/rtl/common/txc_tag_ram.sv",
    "build/eco/invalidate_done/src/rtl/top/*.sv",
    "build/eco/invalidate_done/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "rtl/models/fakeregfile_32x46.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.v"
    },
    {
      "name": "txc_slice"
    }
  ],
  "bench": {
    "top": "txc_tb",
    "files": [
      "build/eco/invalidate_done/src/tb/txc_tb_pkg.sv",
      "build/eco/invalidate_done/src/tb/txc_l2_model.sv",
      "build/eco/invalidate_done/src/tb/txc_ring_master.sv",
      "build/eco/invalidate_done/src/tb/txc_request_driver.sv",
      "build/eco/invalidate_done/src/tb/txc_scoreboard.sv",
      "build/eco/invalidate_done/src/tb/txc_port_monitor.sv",
      "build/eco/invalidate_done/src/tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +verilator+rand+reset+2",
      "+test=reset_transfer +ring_offsets=11",
      "+test=reset_misses +verilator+rand+reset+2",
      "+test=reset_ring_first +verilator+rand+reset+2",
      "+test=invalidate",
      "+test=registers",
      "+test=victims",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/invalidate_done/src/model/throughput.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/txc_top/setup.tcl",
    "sdc": [
      "constraints/txc_top_1150.func.sdc",
      "constraints/txc_top_1150.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_texels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
