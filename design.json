{
  "top": "txiq",
  "files": [],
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
      "period_ns": null,
      "target_ns": null
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txiq_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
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