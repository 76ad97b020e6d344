# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`.

![Routed top level](doc/img/wds_top_layout.png)

## Status

This is release 1.0. The partition `wds_pc` is **signed off** (SIGNOFF PASS). The top `wds_top` is **not signed off**: every check of its whole run passes except slack, which stays open as a fault of the sign-off command (below). The RTL is frozen at commit 4679c9e, the last change to `rtl/`. The release note is `doc/release.rst`, and the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode) with the skew schedule are built by `make handoff` (`doc/integration.rst`, section 1).

Figures come from run r12, `make signoff` with `--record` on a clean checkout of commit 34789c4 (records in `runs/README.rst`, recorded figures in `runs/signoff.csv`); the layout pictures come from run r11, whose layouts are byte for byte those of r12. CI (`.ci/run`) passed on a clean clone of commit 34789c4 with an empty HOME in 628 s: 9 steps passed, 0 failed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off, `wds_pc` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, slack open | sign-off, `wds_top` |
| Outline, partition / top | at most 3,300 / 68,600 um2 | 3,279.9 / 68,565.7 um2 | sign-off goals |
| Throughput (bench workload) | at least 144 GB/s | 144.00 GB/s | sign-off bench, both levels |
| Partition cells | 21,000 planned | 9,296 (FIFO_DEPTH 8) | synthesis |
| Top own cells | 13,000 planned | 11,094 | synthesis |
| Partition setup, SS / TT / FF | at least 0 | +24.0 / +82.3 / +114.6 ps | sign-off, `wds_pc` |
| Partition hold | at least 0 | +4.4 ps (FF) | sign-off, `wds_pc` |
| Top setup / hold, own sign-off | at least 0 | -182.0 / -125.9 ps (SS), host-clock ports only (open) | sign-off, `wds_top` |
| Flat setup, func, SS / FF | at least 0 | +8.1 / +191.5 ps | `make flat-timing` |
| Flat hold, func, SS / FF | at least 0 | +21.9 / +6.0 ps | `make flat-timing` |
| Flat setup / hold, shift, SS | at least 0 | +299.3 / +21.9 ps | `make flat-timing` |
| ck_core insertion / skew | 595 / 100 ps | 369.4 / 26.6 ps (SS), 225.7 / 16.0 ps (FF) | `make skew-schedule` |
| ck_wr insertion / skew | 350 / 80 ps | 213.0 / 9.2 ps (SS), 127.0 / 9.4 ps (FF) | `make skew-schedule` |
| ck_ring insertion / skew | none set | 228.3 / 13.6 ps (SS), 142.1 / 9.4 ps (FF) | `make skew-schedule` |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | 83.1 to 85.8 ps SS, 49.6 to 51.3 ps FF (intent 41) | `make skew-schedule` |
| Hold buffers | under 10% of cell area | 4.65% of the block (partition 4.94%, top 3.51%) | `make budgets` |
| SLVT share | at most 28% | 1.15% of the block | `make budgets` |
| Partition starting utilization | 54% | 53.8% | `make budgets` |
| Channels between partitions | at most 12 um | 9.50 um | `make budgets` |
| IR drop, partition | at most 0.75% | 0.29% | sign-off, `wds_pc` |
| IR drop, top | at most 2.25% | 1.95% (13.7 mV) | sign-off, `wds_top` |
| Power, top (workload) | none | 98.7 mW, 84.7 mW of it in the partitions and SRAMs, 16 SRAMs at 3.03 mW each | sign-off, `wds_top` |
| Mutants caught | at least 85% | partition 100%, top 100% (30 of 30) | sign-off |
| Line / branch coverage | at least 90% | partition 100 / 100%, top 100 / 99.5% | sign-off |
| Scan chains | at most 1,100 flops, each flushed | 23 chains, longest 1,051, all pass | `make scanshift` |
| Control outputs after reset | no unknown | none unknown | `make xcheck` |
| FIFO clear, any clock ratio | no stale pointer | none in 13,779,981 states | `make model` (clear model) |

Open items (each stands in `signoff/pending`):
- `wds_top:slack`, a fault of the sign-off command. It counts port budgets from the mean clock arrival at the level's own registers and leaves the registers of blocks out. The host clocks `ck_wr0` to `ck_wr3` reach registers only inside the partitions, so at the top the host ports and the host-clock scan ports are timed from the ideal clock edge, while each partition's timing view adds that partition's own insertion (194 ps at SS). The port check holds every `-min` at 0 ns, so the constraints cannot add that mean by number. The specification counts these budgets from the registers' mean arrival. The check gave the same figures again in run r12. Flat timing (`make flat-timing`) sees the partitions' registers, times these ports from their mean arrival, and stands in for this item; it passes in both modes at SS and FF. The layout flow times these ports the same way (see `flow/common.tcl`).

Weaknesses found and not removed:
- The host FIFO's clear is checked by a model of the RTL as built (`make model`): it holds at any clock ratio when each synchronizer takes 2 or 3 edges of its receiving clock. Its extra `ck_core` cycle of the acknowledge is what closes the pointer race. A crossing that took 4 edges would break it while `ck_wr` runs faster than `ck_core`; metastability that lasts past the third edge is not modeled.
- The run-flag mutant of the host FIFO (the host reset's term in `wr_run`, stuck at 1), which survived earlier runs, shows only with a host reset under 4 cycles or with `ck_core` more than twice as slow as `ck_wr`. The bench's `rst_wr` run now covers the second case. Under the specified resets and clocks within a factor of two, a sequential proof at the FIFO's ports finds the two versions equal (`make formal-mutant`), with each synchronizer taken as a plain two-flop delay; at a clock ratio of 2 its margin is one `ck_wr` edge.
- The kit's SRAM has no layout, so the GDS holds it as an empty box, and its timing rests on a typical-only view taken with a 10% derate; every SRAM figure is an estimate.
- Thin margins that stand: flat setup of +8.1 ps at SS, set by the host data inputs through the parity check into the FIFO entries' error bit, and partition hold of +4.4 ps at FF on input ports with a zero minimum budget. Neither has a change at its cause that gained margin (run r10 in `runs/README.rst`).
- The partition is far under its planned 21,000 cells; nothing was added to reach it.
- No ECO stage was written, since no violation was left after routing.

## Use

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset (the test command of CI) |
| `make layout` | both levels from RTL to GDS, with the hand-off views of each level |
| `make signoff` | `make layout`, then the sign-off command on the partition and the top, then flat timing, the skew schedule, the budgets, scan shift and the four-state check; verdicts in `build/signoff/summary.txt` |
| `make timing-checks` | flat timing, skew schedule and budgets on the routed levels |
| `make handoff` | the hand-off views of both levels with the skew schedule in `build/handoff/`, after reading the top's views under a one-instance wrapper (`make handoff-read`) |
| `make model` | the three Murphi protocol models, among them the FIFO clear as built (needs the Debian package rumur) |
| `make formal-mutant` | the sequential proof of the host FIFO against its surviving mutant (needs SymbiYosys and Yices; about 15 minutes) |
| `bash .ci/run` | the CI run |

`build/` is the output folder; make it a link to a cache folder of your own. The project needs the machine's `signoff` command (sign-off of each level; only SIGNOFF PASS counts as signed off). Synthesis, placement and routing, simulation and equivalence use the tools listed with their versions in `tools/README.rst`; OpenROAD, KLayout, Verilator, rumur and SymbiYosys do the rest.
