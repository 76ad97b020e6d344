# ==========================================================================
# request_ack_eco3.sby : invariant behind FIFO mutant 33, release 1.3
# ==========================================================================

[tasks]
release_13
without_run

[options]
release_13:  mode prove
release_13:  depth 6
without_run: mode bmc
without_run: depth 24
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
release_13:  read_slang -D WDS_FIFO_CORE_RESET --top request_ack wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv request_ack.sv
without_run: read_slang -D WDS_FIFO_CORE_RESET -D WITHOUT_RUN --top request_ack wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv request_ack.sv
prep -top request_ack
formalff -clk2ff w:gclk %co

[files]
wds_pkg.sv       ../../build/eco3/src/rtl/wds_pkg.sv
wds_icg.sv       ../../build/eco3/src/rtl/wds_icg.sv
wds_and_keep.sv  ../../build/eco3/src/rtl/wds_and_keep.sv
wds_sync2.sv     ../../build/eco3/src/rtl/wds_sync2.sv
wds_rst_sync.sv  ../../build/eco3/src/rtl/wds_rst_sync.sv
wds_host_fifo.sv ../../build/eco3/src/rtl/wds_host_fifo.sv
kit_cells.sv     ../formal/fifo_mutant/kit_cells.sv
request_ack.sv   ../formal/fifo_mutant/request_ack.sv
