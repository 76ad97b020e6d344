# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`.

![Routed top level](doc/img/wds_top_layout.png)

## Targets and results

Figures come from commit 22ece59 (layout and sign-off runs r04 and r05 in `runs/README.rst`; flat and budget figures from the own scripts on the same layouts).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload) | at least 144 GB/s | 144.00 GB/s | bench test=workload |
| Grant to first TSV beat | at most 7 cycles | 4 cycles | bench, by design |
| Partition cells | 21,000 planned | 9,296 (FIFO_DEPTH 8) | r01 |
| Top own cells | 13,000 planned | 11,094 | r03 |
| Partition setup / hold, SS to FF | at least 0 | +24.0 / +4.4 ps | r04, sign-off |
| Top setup / hold (hierarchical) | at least 0 | -525 / -135 ps, host-clock paths only | r05, sign-off |
| Flat setup, func SS | at least 0 | -251 ps, 7 host-clock scan endpoints | flat_timing |
| ck_core insertion / skew | 595 / 100 ps | 391 / 30.8 ps (SS) | skew_schedule |
| ck_wr insertion / skew | 350 / 80 ps | 212.6 / 9.2 ps (SS) | skew_schedule |
| SRAM clock offsets | 80 ps SS, 40 ps FF, within 15 ps | 78.4 to 81.1 SS, 46.7 to 49.5 FF | skew_schedule |
| Hold buffers | under 10% of cell area | 4.1% of the block | budgets |
| SLVT share | at most 28% | 0.9% | budgets |
| Partition starting utilization | 54% | 53.8% | budgets |
| Channels between partitions | at most 12 um | 9.5 um | budgets |
| IR drop, partition | at most 0.75% | 0.29% | r04, sign-off |
| IR drop, top | at most 2.25% | not measured yet | r05 |

## Status

Closed:
- Specification (`doc/`), review table, two Murphi protocol models (`make model`), the RTL and a self-checking testbench of twelve runs, which all pass.
- The partition `wds_pc` gives **SIGNOFF PASS** in its whole run (commit 3bb9f10, recorded in `runs/signoff.csv`), with every drawn mutant caught.
- Both levels reach GDS through the project's own Tcl flow, with the scheduled SRAM clock offsets built within their tolerance at SS and FF.

Open (each stands in `signoff/pending`):
- `wds_top` is **not signed off**. Its slack fails on the host-clock paths, because its host budgets count from the ideal ck_wr edge while the partition view carries the partition's own insertion; the top's constraints must be reworked.
- The top's structure, equivalence, power and IR checks wait for a whole run on the finish stage that restores the renamed `scan_out` nets.
- The top's mutant score was 24 of 30 (bar 26) before the latest bench changes and has not been rerun.
- Flat timing misses setup on seven host-clock scan paths between the west edge and `u_pc2`/`u_pc3`.
- The SRAM has no layout in the kit, so the top GDS holds it as an empty box; its timing rests on a typical-only view, and such figures are estimates.
- The host FIFO's clear handshake closes the pointer race by fixed delays that hold for the specified clock periods; the protocol model's rule, which holds at any clock ratio, is not in the RTL.

## Use

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset (the test command of CI) |
| `make layout` | both levels from RTL to GDS, with the partition's views |
| `make timing-checks` | flat timing, skew schedule and budgets on the routed levels |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `bash .ci/run` | the CI run |

`build/` is the output folder; make it a link to a cache folder of your own. Sign-off is the machine's `signoff` command (`signoff run signoff/wds_pc.toml`, then `signoff/wds_top.toml`); only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence use the tools listed with their versions in `tools/README.rst`; OpenROAD, KLayout, Verilator and rumur do the rest. A `make signoff` target that rebuilds and signs off every level is not written yet.
