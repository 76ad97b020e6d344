# ==========================================================================
# sram_gate.sby : SRAM clock gates of the 10 Gb/s SID buffer
# ==========================================================================
[tasks]
prove
cover
gate2_ce1
gate0_held
gate1_inverted

[options]
prove:      mode prove
prove:      depth 2
cover:      mode cover
cover:      depth 12
gate2_ce1:  mode prove
gate2_ce1:  depth 2
gate0_held: mode prove
gate0_held: depth 2
gate1_inverted: mode prove
gate1_inverted: depth 2
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
prove:      read_slang --top wds_sid_buf_gate_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_gate_check.sv
cover:      read_slang -D COVER --top wds_sid_buf_gate_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_gate_check.sv
gate2_ce1:  read_slang --top wds_sid_buf_gate_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_gate_check.sv
gate0_held: read_slang --top wds_sid_buf_gate_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_gate_check.sv
gate1_inverted: read_slang --top wds_sid_buf_gate_check wds_pkg.sv wds_sram_64x256.sv wds_sid_buf.sv kit_cells.sv wds_sid_buf_gate_check.sv
prep -top wds_sid_buf_gate_check
# registers on gclk become state of the prover's own step
formalff -clk2ff w:gclk %co

[files]
../../../build/g23/src/rtl/wds_pkg.sv
../../../build/g23/src/rtl/wds_sram_64x256.sv
prove:      ../../../build/g23/src/rtl/wds_sid_buf.sv
cover:      ../../../build/g23/src/rtl/wds_sid_buf.sv
gate2_ce1:  wds_sid_buf.sv ../../../build/g23/formal/sram_gate/wds_sid_buf_gate2_ce1.sv
gate0_held: wds_sid_buf.sv ../../../build/g23/formal/sram_gate/wds_sid_buf_gate0_held.sv
gate1_inverted: wds_sid_buf.sv ../../../build/g23/formal/sram_gate/wds_sid_buf_gate1_inverted.sv
kit_cells.sv
wds_sid_buf_gate_check.sv
