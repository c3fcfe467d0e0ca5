rtl/ncs_pkg.sv
rtl/ncs_tables.sv
rtl/ncs_sram_256x64.sv
rtl/ncs_sram_256x32.sv
rtl/ncs_clock_gate.sv
rtl/ncs_sync2.sv
rtl/ncs_reset_sync.sv
rtl/ncs_async_fifo.sv
rtl/ncs_capture.sv
rtl/ncs_window_macro.sv
rtl/ncs_window.sv
rtl/ncs_aligner.sv
rtl/ncs_corr_lane.sv
rtl/ncs_corr.sv
rtl/ncs_peak.sv
rtl/ncs_xform.sv
rtl/ncs_sss.sv
rtl/ncs_subtract.sv
rtl/ncs_seq.sv
rtl/ncs_link.sv
rtl/ncs.sv
