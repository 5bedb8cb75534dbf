// ---------------------------------------------------------------------------
// bench.f : sources of the testbench, in compile order
// ---------------------------------------------------------------------------
rtl/mfa_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/crc8_jc.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/frame_tracker.sv
rtl/slot_checker.sv
rtl/overhead_decoder.sv
rtl/frame_buffer.sv
rtl/read_side.sv
rtl/slot_tagger.sv
rtl/port_feed.sv
rtl/port_regs.sv
rtl/port_control.sv
rtl/mbist_ctrl.sv
rtl/mfa_port.sv
rtl/apb_slave.sv
rtl/apb_bridge_core.sv
rtl/config_router.sv
rtl/top_regs.sv
rtl/sys_timing.sv
rtl/mbist_seq.sv
rtl/vellum_mfa.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x128.sv
tb/mfa_tb_pkg.sv
tb/vellum_mfa_tb.sv
