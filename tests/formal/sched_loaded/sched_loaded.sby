# ==========================================================================
# sched_loaded.sby : partition loaded flag under the top's slot_ok
# ==========================================================================

[tasks]
prove
cover
bad_timer

[options]
prove:     mode prove
cover:     mode cover
cover:     depth 130
bad_timer: mode prove
multiclock on
timeout 900

[engines]
prove:     abc pdr
cover:     smtbmc yices
bad_timer: abc pdr

[script]
prove:     read_slang --top sched_loaded wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_secded_enc.sv wds_repair_shift.sv wds_ingress.sv wds_egress.sv wds_sched.sv wds_pc.sv wds_cmd_in.sv wds_slot_timer.sv wds_cfg_xfer.sv kit_cells.sv sched_loaded.sv
cover:     read_slang -D COVER --top sched_loaded wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_secded_enc.sv wds_repair_shift.sv wds_ingress.sv wds_egress.sv wds_sched.sv wds_pc.sv wds_cmd_in.sv wds_slot_timer.sv wds_cfg_xfer.sv kit_cells.sv sched_loaded.sv
bad_timer: read_slang --top sched_loaded wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_secded_enc.sv wds_repair_shift.sv wds_ingress.sv wds_egress.sv wds_sched.sv wds_pc.sv wds_cmd_in.sv wds_slot_timer_bad.sv wds_cfg_xfer.sv kit_cells.sv sched_loaded.sv
prep -top sched_loaded
# ring side of the crossing as any value at any step
cutpoint w:u_cfg.req w:u_cfg.snapshot
# registers on gclk become state of the prover's own step
formalff -clk2ff w:gclk %co

[files]
../../../build/eco3/src/rtl/wds_pkg.sv
../../../build/eco3/src/rtl/wds_icg.sv
../../../build/eco3/src/rtl/wds_and_keep.sv
../../../build/eco3/src/rtl/wds_sync2.sv
../../../build/eco3/src/rtl/wds_rst_sync.sv
../../../build/eco3/src/rtl/wds_host_fifo.sv
../../../build/eco3/src/rtl/wds_secded_enc.sv
../../../build/eco3/src/rtl/wds_repair_shift.sv
../../../build/eco3/src/rtl/wds_ingress.sv
../../../build/eco3/src/rtl/wds_egress.sv
../../../build/eco3/src/rtl/wds_sched.sv
../../../build/eco3/src/rtl/wds_pc.sv
../../../build/eco3/src/rtl/wds_cmd_in.sv
../../../build/eco3/src/rtl/wds_cfg_xfer.sv
prove:     ../../../build/eco3/src/rtl/wds_slot_timer.sv
cover:     ../../../build/eco3/src/rtl/wds_slot_timer.sv
bad_timer: ../../../build/formal/sched_loaded/wds_slot_timer_bad.sv
../fifo_mutant/kit_cells.sv
sched_loaded.sv
