{
  "top": "das_demod",
  "files": [
    "build/eco/src/rtl/channelizer.v",
    "build/eco/src/rtl/cic_decimator.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/combiner.v",
    "build/eco/src/rtl/conj_product.v",
    "build/eco/src/rtl/cordic.v",
    "build/eco/src/rtl/cordic_stage.v",
    "build/eco/src/rtl/das_core.v",
    "build/eco/src/rtl/framer.v",
    "build/eco/src/rtl/mbist.v",
    "build/eco/src/rtl/mixer.v",
    "build/eco/src/rtl/nco.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sine_table.v",
    "build/eco/src/rtl/spi_frame.v",
    "build/eco/src/rtl/spi_regs.v",
    "build/eco/src/rtl/sram_iq.v",
    "build/eco/src/rtl/sram_phase.v",
    "build/eco/src/rtl/sync_bit.v",
    "build/eco/src/rtl/unwrap.v",
    "build/eco/src/rtl/das_demod.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "das_demod_tb",
    "files": [
      "build/eco/src/tb/das_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=fade",
      "+test=collide",
      "+test=overrun",
      "+test=offset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
