# ==========================================================================
# wdata_gate.sby : SRAM write-data gates of the 10 Gb/s SID buffer
# ==========================================================================
[tasks]
prove
cover
sram0_ungated
sram1_chip_enable
sram2_other_write

[options]
prove:             mode prove
prove:             depth 2
cover:             mode cover
cover:             depth 4
sram0_ungated:     mode prove
sram0_ungated:     depth 2
sram1_chip_enable: mode prove
sram1_chip_enable: depth 2
sram2_other_write: mode prove
sram2_other_write: depth 2
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
prove:             read_slang --top wds_sid_buf_wdata_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_wdata_check.sv
cover:             read_slang -D COVER --top wds_sid_buf_wdata_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_wdata_check.sv
sram0_ungated:     read_slang --top wds_sid_buf_wdata_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_wdata_check.sv
sram1_chip_enable: read_slang --top wds_sid_buf_wdata_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_wdata_check.sv
sram2_other_write: read_slang --top wds_sid_buf_wdata_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_wdata_check.sv
prep -top wds_sid_buf_wdata_check
# registers on gclk become state of the prover's own step
formalff -clk2ff w:gclk %co

[files]
../../../build/g24/src/rtl/wds_pkg.sv
../../../build/g24/src/rtl/wds_sram_64x256.sv
prove:             ../../../build/g24/src/rtl/wds_sid_buf.sv
cover:             ../../../build/g24/src/rtl/wds_sid_buf.sv
sram0_ungated:     wds_sid_buf.sv ../../../build/g24/formal/wdata_gate/wds_sid_buf_sram0_ungated.sv
sram1_chip_enable: wds_sid_buf.sv ../../../build/g24/formal/wdata_gate/wds_sid_buf_sram1_chip_enable.sv
sram2_other_write: wds_sid_buf.sv ../../../build/g24/formal/wdata_gate/wds_sid_buf_sram2_other_write.sv
kit_cells.sv
wds_sid_buf_wdata_check.sv
