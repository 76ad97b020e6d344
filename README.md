# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`.

![Routed top level](doc/img/wds_top_layout.png)

## Status

The partition `wds_pc` is **signed off** (SIGNOFF PASS). The top `wds_top` is **not signed off**: every check of its whole run passes except slack, which stays open as a fault of the sign-off command (below). The RTL is frozen at commit 4679c9e, the last change to `rtl/`; a later RTL change needs a reason from a report, a review or a failing test.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) are built by `make layout`, and the skew schedule stands in `doc/skew_schedule.rst`. CI (`.ci/run`) passed on a clean clone of commit 236b749: 9 steps passed, 0 failed.

Figures come from run r08, `make signoff` on a clean checkout of commit f290710 (records in `runs/README.rst`, recorded figures in `runs/signoff.csv`), except the `ck_ring` row, from run r09: the skew schedule measured again on commit 54eaada, on the same layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (bench workload) | at least 144 GB/s | 144.00 GB/s | sign-off bench, both levels |
| Partition cells | 21,000 planned | 9,296 (FIFO_DEPTH 8) | synthesis |
| Top own cells | 13,000 planned | 11,094 | synthesis |
| Partition setup, SS / TT / FF | at least 0 | +24.0 / +82.3 / +114.6 ps | sign-off, `wds_pc` |
| Partition hold | at least 0 | +4.4 ps (FF) | sign-off, `wds_pc` |
| Top setup / hold, own sign-off | at least 0 | -183.1 / -125.5 ps (SS), host-clock ports only (open) | sign-off, `wds_top` |
| Flat setup, func, SS / FF | at least 0 | +8.4 / +192.1 ps | `make flat-timing` |
| Flat hold, func, SS / FF | at least 0 | +21.9 / +6.0 ps | `make flat-timing` |
| Flat setup / hold, shift, SS | at least 0 | +419.0 / +21.9 ps | `make flat-timing` |
| ck_core insertion / skew | 595 / 100 ps | 387.9 / 23.8 ps (SS), 234.8 / 12.5 ps (FF) | `make skew-schedule` |
| ck_wr insertion / skew | 350 / 80 ps | 212.8 / 9.2 ps (SS), 126.9 / 9.4 ps (FF) | `make skew-schedule` |
| ck_ring insertion / skew | none set | 229.4 / 14.0 ps (SS), 141.6 / 8.1 ps (FF) | `make skew-schedule` (run r09) |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | 78.9 to 80.9 ps SS, 47.8 to 49.0 ps FF (intent 41) | `make skew-schedule` |
| Hold buffers | under 10% of cell area | 4.63% of the block (partition 4.94%, top 3.38%) | `make budgets` |
| SLVT share | at most 28% | 1.00% of the block | `make budgets` |
| Partition starting utilization | 54% | 53.8% | `make budgets` |
| Channels between partitions | at most 12 um | 9.50 um | `make budgets` |
| IR drop, partition | at most 0.75% | 0.29% | sign-off, `wds_pc` |
| IR drop, top | at most 2.25% | 2.18% (15.3 mV) | sign-off, `wds_top` |
| Power, top (workload) | none | 97.8 mW, 84.7 mW of it in the partitions and SRAMs, 16 SRAMs at 3.03 mW each | sign-off, `wds_top` |
| Mutants caught | at least 85% | partition 100%, top 96.7% (29 of 30) | sign-off |
| Line / branch coverage | at least 90% | partition 100 / 100%, top 100 / 99.5% | sign-off |
| Scan chains | at most 1,100 flops, each flushed | 23 chains, longest 1,051, all pass | `make scanshift` |
| Control outputs after reset | no unknown | none unknown | `make xcheck` |

Open items (each stands in `signoff/pending`):
- `wds_top:slack`, a fault of the sign-off command. It counts port budgets from the mean clock arrival at the level's own registers and leaves the registers of blocks out. The host clocks `ck_wr0` to `ck_wr3` reach registers only inside the partitions, so at the top the host ports and the host-clock scan ports are timed from the ideal clock edge, while each partition's timing view adds that partition's own insertion (194 ps at SS). The port check holds every `-min` at 0 ns, so the constraints cannot add that mean by number. The specification counts these budgets from the registers' mean arrival. A run of the check alone with the same version on the unchanged layout (r09) gave the same figures. Flat timing (`make flat-timing`) sees the partitions' registers, times these ports from their mean arrival, and stands in for this item; it passes in both modes at SS and FF. The layout flow times these ports the same way (see `flow/common.tcl`).

Weaknesses found and not removed:
- One top mutant survives: the host reset's term in the FIFO's run flag (`wr_run`), stuck at 1. The run flag then stays 1 for one more `ck_wr` edge after a host reset asserts (or after a clear's acknowledge falls during a reset), so the entry under the frozen write pointer can be written once more. The pointer does not step (`hw_rdy` keeps the reset term), the clear loads it with 0, and that entry is written again before any pointer publishes it. By this reasoning no output differs at any clock ratio or reset length, so no test at the ports can catch it, and the mutated netlist keeps no inner names for an assertion. The sign-off command's equivalence proof did not decide it within its time; no proof of the project's own was run.
- The host FIFO's clear handshake closes the pointer race by fixed delays that hold for the specified clock periods; the protocol model's rule, which holds at any clock ratio, is not in the RTL.
- The kit's SRAM has no layout, so the GDS holds it as an empty box, and its timing rests on a typical-only view taken with a 10% derate; every SRAM figure is an estimate.
- The top's IR drop passes with 0.07 points to spare, on the bump sites that the block proposes (Lazulite-WDS integration notes, section 8).
- The partition is far under its planned 21,000 cells; nothing was added to reach it.

## Use

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset (the test command of CI) |
| `make layout` | both levels from RTL to GDS, with the hand-off views of each level |
| `make signoff` | `make layout`, then the sign-off command on the partition and the top, then flat timing, the skew schedule, the budgets, scan shift and the four-state check; verdicts in `build/signoff/summary.txt` |
| `make timing-checks` | flat timing, skew schedule and budgets on the routed levels |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `bash .ci/run` | the CI run |

`build/` is the output folder; make it a link to a cache folder of your own. The project needs the machine's `signoff` command (sign-off of each level; only SIGNOFF PASS counts as signed off). Synthesis, placement and routing, simulation and equivalence use the tools listed with their versions in `tools/README.rst`; OpenROAD, KLayout, Verilator and rumur do the rest.
