rtl/mre_sync.sv
rtl/mre_reset_sync.sv
rtl/mre_rr_arbiter.sv
rtl/mre_clock_gate.sv
rtl/mre_sram_256x32.sv
rtl/mre_sram_256x64.sv
rtl/mre_rf_128x64.sv
rtl/mre_desc_fifo.sv
rtl/mre_engine.sv
rtl/mre_voq.sv
rtl/mre_notice_tracker.sv
rtl/mre_window.sv
rtl/mre_partition.sv
rtl/mre_ahb_slave.sv
rtl/mre_cfg_bridge.sv
rtl/mre_dispatch.sv
rtl/mre_xbar_alloc.sv
rtl/mre_xbar.sv
rtl/mre_cluster.sv
tb/macros/fakeram7_256x32.v
tb/macros/fakeram_256x64.v
tb/macros/fakeregfile_128x64.v
tb/mre_tb.sv
