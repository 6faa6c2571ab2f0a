{
  "top": "bonobo_iwf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_dp_256x16.sv",
    "rtl/line_fifo.sv",
    "rtl/reset_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/sample_fifo.sv",
    "rtl/address_map.sv",
    "rtl/rp3_rx_framer.sv",
    "rtl/rp3_msg_parser.sv",
    "rtl/rp3_msg_builder.sv",
    "rtl/rp3_tx_framer.sv",
    "rtl/scheduler.sv",
    "rtl/cpri_tx_framer.sv",
    "rtl/cpri_rx_framer.sv",
    "rtl/dl_frame_builder.sv",
    "rtl/ul_sample_unpack.sv",
    "rtl/dl_cw_translator.sv",
    "rtl/ul_cw_translator.sv",
    "rtl/iwf_core.sv",
    "rtl/output_delay.sv",
    "rtl/bonobo_iwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "rp3_rx_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "cpri_rx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rp3_tx_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "cpri_tx_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bonobo_iwf_tb",
    "files": [
      "tb/bonobo_iwf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=reset_chip",
      "+test=reset_rp3_rx",
      "+test=reset_cpri_rx",
      "+test=reset_cpri_tx",
      "+test=reset_rp3_tx",
      "+test=registers",
      "+test=offsets",
      "+test=control_words",
      "+test=control_rate",
      "+test=line_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bonobo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
