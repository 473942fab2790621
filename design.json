{
  "top": "paprika_trk",
  "files": [
    "rtl/ca_generator.sv",
    "rtl/channel.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dump_gather.sv",
    "rtl/event_logger.sv",
    "rtl/host_regs.sv",
    "rtl/loop_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/meas_writer.sv",
    "rtl/metal_revision.sv",
    "rtl/mult18.sv",
    "rtl/paprika_trk.sv",
    "rtl/ref_loop.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_frontend.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/spi_target.sv",
    "rtl/sram_wrapper.sv",
    "rtl/state_store.sv",
    "rtl/sync_2ff.sv",
    "rtl/trk_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_samp",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "clk_spi",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "paprika_tb",
    "files": [
      "tb/paprika_tb_pkg.sv",
      "tb/paprika_spi_host.sv",
      "tb/paprika_sample_driver.sv",
      "tb/paprika_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=track",
      "+test=workload",
      "+test=wronggain",
      "+test=upset",
      "+test=scrub",
      "+test=overflow",
      "+test=resets",
      "+test=spi",
      "+test=mbist +fault_macro=golden_b",
      "+test=restart",
      "+test=testmode",
      "+test=scrubrace"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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