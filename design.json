{
  "top": "fbc_chip",
  "files": [
    "rtl/sram_512x64.v",
    "rtl/sram_1024x64.v",
    "rtl/clock_gate.v",
    "rtl/sync2.v",
    "rtl/reset_sync.v",
    "rtl/test_clock_mux.v",
    "rtl/test_reset_mux.v",
    "rtl/rx_clock_delay.v",
    "rtl/hb_ck_delay.v",
    "rtl/fbc_reset.v",
    "rtl/ring_chain.v",
    "rtl/cfg_regs.v",
    "rtl/host_qspi_rx.v",
    "rtl/host_fifo.v",
    "rtl/host_band_writer.v",
    "rtl/hbuf.v",
    "rtl/enc_tile_reader.v",
    "rtl/enc_predictor.v",
    "rtl/enc_pred_lane.v",
    "rtl/enc_select.v",
    "rtl/enc_burst.v",
    "rtl/encoder.v",
    "rtl/ltab.v",
    "rtl/hb_phy.v",
    "rtl/hb_ctrl.v",
    "rtl/dec_fifo.v",
    "rtl/dec_fetch.v",
    "rtl/dec_parser.v",
    "rtl/dec_predict.v",
    "rtl/dec_pixel.v",
    "rtl/dec_output.v",
    "rtl/dec_lane.v",
    "rtl/dbuf.v",
    "rtl/scanout.v",
    "rtl/mbist.v",
    "rtl/frame_ctrl.v",
    "rtl/fbc_core.v",
    "rtl/fbc_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_sclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/hyperram.sv",
      "tb/qspi_host.sv",
      "tb/ring_host.sv",
      "tb/panel_monitor.sv",
      "tb/fbc_codec.sv",
      "tb/fbc_bands.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
