# ==========================================================================
# fifo_mutant_eco3.sby : release 1.3 host FIFO against a mutant
# ==========================================================================
[tasks]
spec_control
spec_data
spec_cover
spec_bmc
free_control
free_data
free_cover
case_a_cover

[options]
spec_control: mode prove
spec_data:    mode prove
spec_data:    depth 4
spec_cover:   mode cover
spec_cover:   depth 90
spec_bmc:     mode bmc
spec_bmc:     depth 60
free_control:   mode prove
free_data:      mode prove
free_data:      depth 4
free_cover:     mode cover
free_cover:     depth 70
case_a_cover:   mode cover
case_a_cover:   depth 50
multiclock on
timeout 3000

[engines]
spec_control: abc pdr
spec_data:    smtbmc yices
spec_cover:   smtbmc yices
spec_bmc:     abc bmc3
free_control:   abc pdr
free_data:      smtbmc yices
free_cover:     smtbmc yices
case_a_cover:   smtbmc yices

[script]
spec_control: read_slang -D SPEC -D CONTROL -D INVARIANTS --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
free_control: read_slang -D CONTROL -D INVARIANTS --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_data:    read_slang -D SPEC -D INVARIANTS -D CONTROL_PROVED -D DATA --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
free_data:    read_slang -D INVARIANTS -D CONTROL_PROVED -D DATA --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_cover:   read_slang -D SPEC -D COVER --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
case_a_cover: read_slang -D SPEC -D COVER_A --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
free_cover:   read_slang -D COVER --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
spec_bmc:     read_slang -D SPEC --top wds_host_fifo_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_mutant.sv kit_cells.sv wds_host_fifo_miter.sv
prep -top wds_host_fifo_miter
# registers on gclk become state of the prover's own step
formalff -clk2ff w:gclk %co
# Every register of both copies starts at 0, a cleared FIFO in reset.
setundef -init -zero

[files]
../../../build/eco3/src/rtl/wds_pkg.sv
../../../build/eco3/src/rtl/wds_icg.sv
../../../build/eco3/src/rtl/wds_and_keep.sv
../../../build/eco3/src/rtl/wds_sync2.sv
../../../build/eco3/src/rtl/wds_rst_sync.sv
../../../build/eco3/src/rtl/wds_host_fifo.sv
../../../build/formal/fifo_mutant_eco3/wds_host_fifo_mutant.sv
../fifo_mutant/kit_cells.sv
wds_host_fifo_miter.sv
