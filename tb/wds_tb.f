// ==========================================================================
// wds_tb.f : file list of the top-level testbench runs
// ==========================================================================
--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
model/fakeram7_64x256.sv
rtl/wds_pkg.sv
rtl/wds_and_keep.sv
rtl/wds_cfg_xfer.sv
rtl/wds_cmd_in.sv
rtl/wds_egress.sv
rtl/wds_host_fifo.sv
rtl/wds_icg.sv
rtl/wds_ingress.sv
rtl/wds_pc.sv
rtl/wds_repair_shift.sv
rtl/wds_ring_blk.sv
rtl/wds_ring_pc.sv
rtl/wds_rst_sync.sv
rtl/wds_sched.sv
rtl/wds_secded_enc.sv
rtl/wds_sid_buf.sv
rtl/wds_slot_timer.sv
rtl/wds_sram_64x256.sv
rtl/wds_sts_xfer.sv
rtl/wds_sync2.sv
rtl/wds_top.sv
tb/wds_ref_pkg.sv
tb/wds_tb.sv
