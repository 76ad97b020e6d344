# ==========================================================================
# request_ack.sby : invariant behind FIFO mutant 33, both releases
# ==========================================================================

[tasks]
release_11
release_12
without_run

[options]
release_11:  mode prove
release_11:  depth 6
release_12:  mode prove
release_12:  depth 6
without_run: mode bmc
without_run: depth 24
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
release_11: read_slang --top request_ack eco/wds_pkg.sv eco/wds_icg.sv eco/wds_and_keep.sv eco/wds_sync2.sv eco/wds_rst_sync.sv eco/wds_host_fifo.sv kit_cells.sv request_ack.sv
release_12: read_slang -D WDS_FIFO_CORE_RESET --top request_ack eco2/wds_pkg.sv eco2/wds_icg.sv eco2/wds_and_keep.sv eco2/wds_sync2.sv eco2/wds_rst_sync.sv eco2/wds_host_fifo.sv kit_cells.sv request_ack.sv
without_run: read_slang -D WDS_FIFO_CORE_RESET -D WITHOUT_RUN --top request_ack eco2/wds_pkg.sv eco2/wds_icg.sv eco2/wds_and_keep.sv eco2/wds_sync2.sv eco2/wds_rst_sync.sv eco2/wds_host_fifo.sv kit_cells.sv request_ack.sv
prep -top request_ack
formalff -clk2ff w:gclk %co

[files]
eco/wds_pkg.sv       ../../../build/eco/src/rtl/wds_pkg.sv
eco/wds_icg.sv       ../../../build/eco/src/rtl/wds_icg.sv
eco/wds_and_keep.sv  ../../../build/eco/src/rtl/wds_and_keep.sv
eco/wds_sync2.sv     ../../../build/eco/src/rtl/wds_sync2.sv
eco/wds_rst_sync.sv  ../../../build/eco/src/rtl/wds_rst_sync.sv
eco/wds_host_fifo.sv ../../../build/eco/src/rtl/wds_host_fifo.sv
eco2/wds_pkg.sv       ../../../build/eco2/src/rtl/wds_pkg.sv
eco2/wds_icg.sv       ../../../build/eco2/src/rtl/wds_icg.sv
eco2/wds_and_keep.sv  ../../../build/eco2/src/rtl/wds_and_keep.sv
eco2/wds_sync2.sv     ../../../build/eco2/src/rtl/wds_sync2.sv
eco2/wds_rst_sync.sv  ../../../build/eco2/src/rtl/wds_rst_sync.sv
eco2/wds_host_fifo.sv ../../../build/eco2/src/rtl/wds_host_fifo.sv
kit_cells.sv
request_ack.sv
