{
  "top": "shaper",
  "files": [
    "rtl/shaper_pkg.sv",
    "rtl/shaper_clock_gate.sv",
    "rtl/shaper_arrival.sv",
    "rtl/shaper_background.sv",
    "rtl/shaper_departure.sv",
    "rtl/shaper_eligibility.sv",
    "rtl/shaper_fifo.sv",
    "rtl/shaper_free_list.sv",
    "rtl/shaper_parity_report.sv",
    "rtl/shaper_recheck.sv",
    "rtl/shaper_sync.sv",
    "rtl/shaper_reg_crossing.sv",
    "rtl/shaper_regs.sv",
    "rtl/shaper_reset_sync.sv",
    "rtl/shaper_slot_timer.sv",
    "rtl/shaper_sram_1024x8.sv",
    "rtl/shaper_sram_512x32.sv",
    "rtl/shaper_wheel.sv",
    "rtl/shaper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "mgmt_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shaper_tb",
    "files": [
      "tb/shaper_tb_register.sv",
      "tb/shaper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=parked",
      "+test=stall",
      "+test=uplink",
      "+test=uplink +seed=2",
      "+test=uplink +seed=5",
      "+test=parity",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=registers",
      "+test=corner"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shaper_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/shaper_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An ATM shaping multiplexer (departure event driven traffic shaping), sections 2 to 4"
    ]
  }
}
