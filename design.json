{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc.sv",
    "rtl/fbc_axi_wr.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_engine.sv",
    "rtl/fbc_group_pack.sv",
    "rtl/fbc_nibble_shift.sv",
    "rtl/fbc_pass_ctrl.sv",
    "rtl/fbc_pass_seq.sv",
    "rtl/fbc_predict.sv",
    "rtl/fbc_quantize.sv",
    "rtl/fbc_reg_port.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_row_pack.sv",
    "rtl/fbc_slot_align.sv",
    "rtl/fbc_slot_port.sv",
    "rtl/fbc_sram_256x32.sv",
    "rtl/fbc_sram_64x256.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_tile_writer.sv",
    "rtl/fbc_transform.sv",
    "rtl/fbc_word_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_axi_slave.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=six_pass",
      "+test=alternate",
      "+test=axi_stress",
      "+test=pix_stall",
      "+test=registers",
      "+test=directed",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=reenable",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
