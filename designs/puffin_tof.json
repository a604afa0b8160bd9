{
  "top": "puffin_tof",
  "files": [
    "rtl/puffin_tof_pkg.sv",
    "rtl/tof_sync.sv",
    "rtl/tof_reset_sync.sv",
    "rtl/tof_timebase.sv",
    "rtl/tof_calibration.sv",
    "rtl/tof_pairing.sv",
    "rtl/tof_bar_builder.sv",
    "rtl/tof_station.sv",
    "rtl/tof_queue.sv",
    "rtl/tof_seed_unit.sv",
    "rtl/tof_read_schedule.sv",
    "rtl/tof_fit_lane.sv",
    "rtl/tof_solver.sv",
    "rtl/tof_divider.sv",
    "rtl/tof_threshold.sv",
    "rtl/tof_fit.sv",
    "rtl/tof_ring_node.sv",
    "rtl/tof_ring_port.sv",
    "rtl/tof_config.sv",
    "rtl/tof_event_bus.sv",
    "rtl/puffin_tof.sv",
    "rtl/sky130/tof_sram_512x32.sv",
    "rtl/sky130/tof_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
  "bench": {
    "top": "puffin_tof_tb",
    "files": [
      "tb/puffin_tof_tb.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=collision",
      "+test=ageing",
      "+test=eventbus",
      "+test=fitrange",
      "+test=barhit",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/puffin_tof_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/puffin_tof_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seed_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
