{
  "top": "txiq",
  "files": [
    "rtl/txiq.sv",
    "rtl/txiq_aligner.sv",
    "rtl/txiq_capture_reader.sv",
    "rtl/txiq_capture_writer.sv",
    "rtl/txiq_clock_gate.sv",
    "rtl/txiq_clock_mux.sv",
    "rtl/txiq_coef_receiver.sv",
    "rtl/txiq_coef_sender.sv",
    "rtl/txiq_complex_mac.sv",
    "rtl/txiq_config_receiver.sv",
    "rtl/txiq_domain_control.sv",
    "rtl/txiq_estimator.sv",
    "rtl/txiq_lane.sv",
    "rtl/txiq_multiplier.sv",
    "rtl/txiq_obs_writer.sv",
    "rtl/txiq_reciprocal.sv",
    "rtl/txiq_ref_writer.sv",
    "rtl/txiq_reset_sync.sv",
    "rtl/txiq_ring.sv",
    "rtl/txiq_ring_transfer.sv",
    "rtl/txiq_sequencer.sv",
    "rtl/txiq_sram_256x32.sv",
    "rtl/txiq_sram_512x32.sv",
    "rtl/txiq_status_responder.sv",
    "rtl/txiq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "clk_tx",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_orx",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txiq_tb",
    "files": [
      "tb/txiq_tb_pkg.sv",
      "tb/txiq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=stop_restart +seed=23 +core_window",
      "+test=resets +seed=4",
      "+test=reset_offsets +seed=5",
      "+test=config_offsets +seed=12",
      "+test=lost_clock +seed=6",
      "+test=config_stopped +seed=7",
      "+test=capture_edges +seed=8",
      "+test=convergence +seed=9",
      "+test=saturation +seed=10",
      "+test=silent_chain +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txiq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
