# ==========================================================================
# run_flag_eco3.sby : invariants behind FIFO mutants 12, 20, 36 and 75
# ==========================================================================

[tasks]
cleared_early
run_request
copy_bit
cleared_set

[options]
cleared_early: mode prove
run_request:   mode prove
copy_bit:      mode prove
cleared_set:   mode bmc
cleared_set:   depth 40
multiclock on
timeout 600

[engines]
cleared_set: smtbmc yices
~cleared_set: abc pdr

[script]
cleared_early: read_slang -D CLEARED_EARLY --top run_flag wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv run_flag_eco3.sv
run_request:   read_slang -D RUN_REQUEST --top run_flag wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv run_flag_eco3.sv
copy_bit:      read_slang -D COPY_BIT --top run_flag wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv run_flag_eco3.sv
cleared_set:   read_slang -D CLEARED_SET --top run_flag wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv kit_cells.sv run_flag_eco3.sv
prep -top run_flag
formalff -clk2ff w:gclk %co

[files]
wds_pkg.sv       ../../build/eco3/src/rtl/wds_pkg.sv
wds_icg.sv       ../../build/eco3/src/rtl/wds_icg.sv
wds_and_keep.sv  ../../build/eco3/src/rtl/wds_and_keep.sv
wds_sync2.sv     ../../build/eco3/src/rtl/wds_sync2.sv
wds_rst_sync.sv  ../../build/eco3/src/rtl/wds_rst_sync.sv
wds_host_fifo.sv ../../build/eco3/src/rtl/wds_host_fifo.sv
kit_cells.sv     ../formal/fifo_mutant/kit_cells.sv
run_flag_eco3.sv run_flag_eco3.sv
