{
  "top": "mrc",
  "files": [
    "build/mrc_eco1/src/rtl/freq_synth.sv",
    "build/mrc_eco1/src/rtl/mrc_ram_1r1w_128x64.sv",
    "build/mrc_eco1/src/rtl/mrc_ram_1r1w_64x64.sv",
    "build/mrc_eco1/src/rtl/mrc_ram_sp_256x64.sv",
    "build/mrc_eco1/src/rtl/mrc_ram_sp_2048x39.sv",
    "build/mrc_eco1/src/rtl/mrc_clock_gate.sv",
    "build/mrc_eco1/src/rtl/mrc_clock_mux.sv",
    "build/mrc_eco1/src/rtl/mrc_sync.sv",
    "build/mrc_eco1/src/rtl/mrc_reset_sync.sv",
    "build/mrc_eco1/src/rtl/mrc_synth_ctrl.sv",
    "build/mrc_eco1/src/rtl/mrc_ingress.sv",
    "build/mrc_eco1/src/rtl/mrc_cfg.sv",
    "build/mrc_eco1/src/rtl/mrc_align.sv",
    "build/mrc_eco1/src/rtl/mrc_corr.sv",
    "build/mrc_eco1/src/rtl/mrc_lookup.sv",
    "build/mrc_eco1/src/rtl/mrc_combine.sv",
    "build/mrc_eco1/src/rtl/mrc_history.sv",
    "build/mrc_eco1/src/rtl/mrc_hist.sv",
    "build/mrc_eco1/src/rtl/mrc_calib.sv",
    "build/mrc_eco1/src/rtl/mrc.sv"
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
      "build/mrc_eco1/src/tb/mrc_model.sv",
      "build/mrc_eco1/src/tb/tb_mrc.sv"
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
  "model": "build/mrc_eco1/src/tb/mrc_model.sv",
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
