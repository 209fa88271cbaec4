{
  "top": "dumai_mpe",
  "files": [
    "rtl/mpe_pkg.sv",
    "rtl/dumai_mpe.sv",
    "rtl/mpe_async_fifo.sv",
    "rtl/mpe_bist.sv",
    "rtl/mpe_buffer_switch.sv",
    "rtl/mpe_clamp_prefix.sv",
    "rtl/mpe_clock_gate.sv",
    "rtl/mpe_clock_mux.sv",
    "rtl/mpe_core.sv",
    "rtl/mpe_drain_serializer.sv",
    "rtl/mpe_extractor.sv",
    "rtl/mpe_lane.sv",
    "rtl/mpe_lane_array.sv",
    "rtl/mpe_load_assembler.sv",
    "rtl/mpe_pad_in.sv",
    "rtl/mpe_pad_io_supply.sv",
    "rtl/mpe_pad_out.sv",
    "rtl/mpe_pad_supply.sv",
    "rtl/mpe_pass_engine.sv",
    "rtl/mpe_pixel_in.sv",
    "rtl/mpe_pixel_out.sv",
    "rtl/mpe_regfile.sv",
    "rtl/mpe_reset_sync.sv",
    "rtl/mpe_select_copy.sv",
    "rtl/mpe_sequencer.sv",
    "rtl/mpe_spi_target.sv",
    "rtl/mpe_sram_512x64.sv",
    "rtl/mpe_sync.sv",
    "rtl/mpe_tap.sv",
    "rtl/mpe_tile_buffer.sv",
    "rtl/mpe_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "pi_clk",
      "period_ns": 17.24,
      "target_ns": 17.24
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tap_tck",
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
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpe_tb",
    "files": [
      "tb/mpe_pins.sv",
      "tb/mpe_tb_pkg.sv",
      "tb/mpe_bench.sv",
      "tb/mpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=ops",
      "+test=recon",
      "+test=golden",
      "+test=order",
      "+test=commit",
      "+test=framing",
      "+test=resets",
      "+test=bist",
      "+test=widths"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
