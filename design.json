{
  "top": "mrc",
  "files": [
    "rtl/freq_synth.sv",
    "rtl/mrc_ram_1r1w_128x64.sv",
    "rtl/mrc_ram_1r1w_64x64.sv",
    "rtl/mrc_ram_sp_256x64.sv",
    "rtl/mrc_ram_sp_2048x39.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_clock_mux.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_synth_ctrl.sv",
    "rtl/mrc_ingress.sv",
    "rtl/mrc_cfg.sv",
    "rtl/mrc_align.sv",
    "rtl/mrc_corr.sv",
    "rtl/mrc_lookup.sv",
    "rtl/mrc_combine.sv",
    "rtl/mrc_history.sv",
    "rtl/mrc_hist.sv",
    "rtl/mrc_calib.sv",
    "rtl/mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_mrc",
    "files": [
      "tb/mrc_model.sv",
      "tb/tb_mrc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config",
      "+test=align",
      "+test=track",
      "+test=history",
      "+test=calib",
      "+test=saturate",
      "+test=synth",
      "+test=scan",
      "+test=align +seed=2",
      "+test=calib +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mrc_model.sv",
  "macros": [
    "freq_synth",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
