# ==========================================================================
# fifo_10g.sby : release 1.4 host FIFO against the 10 Gb/s grade's
# ==========================================================================
[tasks]
spec_prove
free_prove
spec_cover
word_bit_prove
word_bit_bmc

[options]
spec_prove:     mode prove
spec_prove:     depth 2
free_prove:     mode prove
free_prove:     depth 2
spec_cover:     mode cover
spec_cover:     depth 100
word_bit_prove: mode prove
word_bit_prove: depth 2
word_bit_bmc:   mode bmc
word_bit_bmc:   depth 60
multiclock on
timeout 1500

[engines]
spec_prove:     smtbmc yices
free_prove:     smtbmc yices
spec_cover:     smtbmc yices
word_bit_prove: smtbmc yices
word_bit_bmc:   abc bmc3

[script]
spec_prove:     read_slang -D SPEC --top wds_host_fifo_10g_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_10g.sv kit_cells.sv wds_host_fifo_10g_miter.sv
free_prove:     read_slang --top wds_host_fifo_10g_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_10g.sv kit_cells.sv wds_host_fifo_10g_miter.sv
spec_cover:     read_slang -D SPEC -D COVER --top wds_host_fifo_10g_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_10g.sv kit_cells.sv wds_host_fifo_10g_miter.sv
word_bit_prove: read_slang -D SPEC --top wds_host_fifo_10g_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_10g.sv kit_cells.sv wds_host_fifo_10g_miter.sv
word_bit_bmc:   read_slang -D SPEC --top wds_host_fifo_10g_miter wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv wds_rst_sync.sv wds_host_fifo.sv wds_host_fifo_10g.sv kit_cells.sv wds_host_fifo_10g_miter.sv
prep -top wds_host_fifo_10g_miter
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
spec_prove:     wds_host_fifo_10g.sv ../../../build/formal/fifo_10g/wds_host_fifo_10g.sv
free_prove:     wds_host_fifo_10g.sv ../../../build/formal/fifo_10g/wds_host_fifo_10g.sv
spec_cover:     wds_host_fifo_10g.sv ../../../build/formal/fifo_10g/wds_host_fifo_10g.sv
word_bit_prove: wds_host_fifo_10g.sv ../../../build/formal/fifo_10g/wds_host_fifo_10g_word_bit.sv
word_bit_bmc:   wds_host_fifo_10g.sv ../../../build/formal/fifo_10g/wds_host_fifo_10g_word_bit.sv
../fifo_mutant/kit_cells.sv
wds_host_fifo_10g_miter.sv
