{
  "top": "meander",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/cordic.sv",
    "rtl/cordic_stage.sv",
    "rtl/engine.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/framer.sv",
    "rtl/input_fifo.sv",
    "rtl/meander.sv",
    "rtl/packer.sv",
    "rtl/phase_unit.sv",
    "rtl/registers.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_bit.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/unwrap.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "adc_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meander_tb",
    "files": [
      "tb/meander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/back_to_back",
      "tests/cases/idle",
      "tests/cases/reset_core",
      "tests/cases/reset_adc",
      "tests/cases/reset_axil",
      "tests/cases/backpressure",
      "tests/cases/tables",
      "tests/cases/first_sweep",
      "tests/cases/short_long",
      "tests/cases/fade"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_axil",
      "+test=backpressure",
      "+test=tables",
      "+test=first_sweep",
      "+test=short_long",
      "+test=fade"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/meander_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/meander.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
