{
  "top": "freeport_azr",
  "files": [
    "rtl/freeport_azr_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crossings.sv",
    "rtl/ahb_regfile.sv",
    "rtl/pulse_writer.sv",
    "rtl/history_bank.sv",
    "rtl/blind_mask.sv",
    "rtl/line_sequencer.sv",
    "rtl/tap_selector.sv",
    "rtl/weight_store.sv",
    "rtl/mac_array.sv",
    "rtl/output_buffer.sv",
    "rtl/freeport_azr.sv"
  ],
  "inc": [],
  "defines": ["FREEPORT_AZR_CLIPPED"],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_fab", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "freeport_azr_tb",
    "files": ["model/azr_model_pkg.sv", "tb/freeport_azr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=loadreset +seed=1",
      "+test=loadreset +seed=2 +period_ns=7.69",
      "+test=seqlen +seed=1",
      "+test=windows +seed=1",
      "+test=start +seed=1",
      "+test=intervals +seed=1",
      "+test=ahb +seed=1",
      "+test=saturation +seed=1",
      "+test=windows +seed=2 +power_on_reset +verilator+rand+reset+0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/azr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
