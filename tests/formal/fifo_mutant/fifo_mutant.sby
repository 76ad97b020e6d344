# ==========================================================================
# fifo_mutant.sby : host FIFO against its mutant, at the ports
# ==========================================================================

[tasks]
free_bmc
spec_bmc
spec_prove
spec_control
spec_data
spec_cover

[options]
free_bmc:     mode bmc
free_bmc:     depth 80
spec_bmc:     mode bmc
spec_bmc:     depth 100
spec_prove:   mode prove
spec_prove:   depth 40
spec_control: mode prove
spec_data:    mode prove
spec_data:    depth 4
spec_cover:   mode cover
spec_cover:   depth 60
multiclock on
timeout 1200

[engines]
free_bmc:     abc bmc3
spec_bmc:     abc bmc3
spec_prove:   smtbmc yices
spec_control: abc pdr
spec_data:    smtbmc yices
spec_cover:   smtbmc yices

[script]
free_bmc:     read_slang --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_bmc:     read_slang -D SPEC --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_prove:   read_slang -D SPEC --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_control: read_slang -D SPEC -D CONTROL -D INVARIANTS --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_data:    read_slang -D SPEC -D INVARIANTS -D CONTROL_PROVED -D DATA --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_cover:   read_slang -D SPEC -D COVER --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
prep -top wds_host_fifo_miter
# registers on gclk become state of the prover's own step
formalff -clk2ff w:gclk %co
# Every register of both copies starts at 0, a cleared FIFO in reset. With
# equal unknown start values the solver took minutes a step.
setundef -init -zero

[files]
../../../rtl/wds_pkg.sv
../../../rtl/wds_icg.sv
../../../rtl/wds_and_keep.sv
../../../rtl/wds_sync2.sv
../../../rtl/wds_rst_sync.sv
../../../rtl/wds_host_fifo.sv
../../../build/formal/fifo_mutant/wds_host_fifo_mutant.sv
kit_cells.sv
wds_host_fifo_miter.sv
