{
  "top": "sayama_txs",
  "files": [
    "build/sayama_txs-eco1/source/rtl/txs_pkg.sv",
    "build/sayama_txs-eco1/source/rtl/txs_sync.sv",
    "build/sayama_txs-eco1/source/rtl/txs_clock_mux.sv",
    "build/sayama_txs-eco1/source/rtl/txs_clock_gate.sv",
    "build/sayama_txs-eco1/source/rtl/txs_sram_256x64.sv",
    "build/sayama_txs-eco1/source/rtl/txs_sram_256x128.sv",
    "build/sayama_txs-eco1/source/rtl/txs_sram_128x64.sv",
    "build/sayama_txs-eco1/source/rtl/txs_clock_source.sv",
    "build/sayama_txs-eco1/source/rtl/txs_clocking.sv",
    "build/sayama_txs-eco1/source/rtl/txs_axil.sv",
    "build/sayama_txs-eco1/source/rtl/txs_enqueue.sv",
    "build/sayama_txs-eco1/source/rtl/txs_sequencer.sv",
    "build/sayama_txs-eco1/source/rtl/txs_estimator.sv",
    "build/sayama_txs-eco1/source/rtl/txs_plane_words.sv",
    "build/sayama_txs-eco1/source/rtl/txs_plane_stage.sv",
    "build/sayama_txs-eco1/source/rtl/txs_plane_transmit.sv",
    "build/sayama_txs-eco1/source/rtl/txs_plane.sv",
    "build/sayama_txs-eco1/source/rtl/sayama_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "build/sayama_txs-eco1/source/model/txs_model_pkg.sv",
      "build/sayama_txs-eco1/source/tb/txs_tb_covers.sv",
      "build/sayama_txs-eco1/source/tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=covers +seed=2",
      "+test=cogrant +seed=3",
      "+test=resets +seed=4",
      "+test=align +seed=5",
      "+test=estimator +seed=6",
      "+test=registers +seed=7",
      "+test=config +seed=8",
      "+test=churn +seed=9",
      "+test=refusals +seed=10",
      "+test=lost +seed=11",
      "+test=desc_pair +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sayama_txs-eco1/source/model/txs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sayama_txs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_plane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
