// ----------------------------------------------------------------------------
// files.f
// RTL compile order for pewaukee_rtwt
// ----------------------------------------------------------------------------

// Package
rtl/rtwt_pkg.sv

// Wrappers
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/clk_div2.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/sram_128x64.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv

// Units
rtl/event_counter.sv
rtl/clk_rst.sv
rtl/link_cdc.sv
rtl/ba_assembler.sv
rtl/trunc_unit.sv
rtl/sched_engine.sv
rtl/quiet_arm.sv
rtl/desc_ingress.sv
rtl/axil_regs.sv
rtl/ba_recon.sv
rtl/retry_mgr.sv

// Top
rtl/pewaukee_rtwt.sv
