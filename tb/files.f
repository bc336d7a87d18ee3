sim/fakeram_256x64.v
sim/fakeram_256x128.v
sim/fakeregfile_128x64.v
sim/ICGx1_ASAP7_75t_R.v
rtl/txs_pkg.sv
rtl/txs_sync.sv
rtl/txs_clock_mux.sv
rtl/txs_clock_gate.sv
rtl/txs_clock_source.sv
rtl/txs_clocking.sv
rtl/txs_sram_256x64.sv
rtl/txs_sram_256x128.sv
rtl/txs_sram_128x64.sv
rtl/txs_axil.sv
rtl/txs_enqueue.sv
rtl/txs_sequencer.sv
rtl/txs_estimator.sv
rtl/txs_plane_words.sv
rtl/txs_plane_stage.sv
rtl/txs_plane_transmit.sv
rtl/txs_plane.sv
rtl/sayama_txs.sv
model/txs_model_pkg.sv
tb/txs_tb_covers.sv
tb/txs_tb.sv
