rtl/mcs_pkg.sv
rtl/mcs_sched_pkg.sv
rtl/mcs_async_fifo.sv
rtl/mcs_bank_state.sv
rtl/mcs_clock_gate.sv
rtl/mcs_clock_mux.sv
rtl/mcs_clock_reset.sv
rtl/mcs_dfi.sv
rtl/mcs_host.sv
rtl/mcs_picker.sv
rtl/mcs_pm_tracker.sv
rtl/mcs_queue.sv
rtl/mcs_read_buffer.sv
rtl/mcs_regs.sv
rtl/mcs_reset_sync.sv
rtl/mcs_ring.sv
rtl/mcs_scheduler.sv
rtl/mcs_sram_128x64.sv
rtl/mcs_sram_64x64.sv
rtl/mcs_sync.sv
rtl/mcs_write_buffer.sv
rtl/thirsk_mcs.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
tb/mcs_tb_pkg.sv
model/mcs_reference_model.sv
tb/mcs_cfg_driver.sv
tb/mcs_host_source.sv
tb/mcs_host_sink.sv
tb/mcs_scoreboard.sv
tb/mcs_rdimm_model.sv
tb/mcs_nvdimm_model.sv
tb/mcs_phy_model.sv
tb/mcs_ddr5_checker.sv
tb/thirsk_mcs_tb.sv
