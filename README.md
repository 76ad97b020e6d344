# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`.

![Routed top level](doc/img/wds_top_layout.png)

## Status

This is release 1.1. It is release 1.0's layout with one functional ECO on the routed partition, which makes the host FIFO's clear handshake independent of how many edges each crossing takes: the core now holds its acknowledge until the write pointer copy reads 0, the write side reopens only once the read pointer copy reads 0, and a stopped write side asks for a clear again while that copy is not 0 (after power-up). The change is a patch on the frozen RTL (`eco/`, described in `eco/README.rst`), applied as a scripted stage on release 1.0's routed database (`make eco`). The top's own layout is unchanged. The partition `wds_pc` is **signed off** under the ECO's configuration (SIGNOFF PASS). The top `wds_top` is **not signed off**: every check of its whole run passes except slack and frozen, which stay open as faults of the sign-off command (below). The release note is `doc/release.rst`, and the hand-off views of both levels with the skew schedule are built by `make handoff` (`doc/integration.rst`, section 1).

Figures come from run r15, `make signoff` with `--record` on a clean checkout of commit 9e43cb6 (records in `runs/README.rst`, recorded figures in `runs/signoff.csv`). The partition picture `doc/img/wds_pc_eco_layout.png` is drawn from the ECO's final DEF, which r15 rebuilt byte for byte; the top's picture is release 1.0's, whose layout r15 rebuilt byte for byte. Release 1.0 stays buildable: `make layout` still builds its databases from `rtl/`, and a checkout of its commit 34789c4 runs its own `make signoff`. CI (`.ci/run`) passed on a clean clone of commit fe8ffa3 with an empty HOME in 883 s: 15 steps passed, 0 failed, among them the bench, mutants and coverage of both levels on the patched RTL, the late-synchronizer run, the FIFO mutants, the ECO on the routed partition with its frozen check and `make test`. CI on the commit before it (7b5343d) failed one step, the FIFO mutants, whose patches did not apply after a comment change; fe8ffa3 mended them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, `wds_pc_eco` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, slack and frozen open | sign-off, `wds_top_eco` |
| ECO size | at most the estimate's goals | 13 cells added, 4 removed, 0 resized, 0 moved, 43 nets rerouted | sign-off frozen check and goals, `wds_pc_eco` |
| Outline, partition / top | at most 3,300 / 68,600 um2 | 3,279.9 / 68,565.7 um2 | sign-off goals |
| Throughput (bench workload) | at least 144 GB/s | 144.00 GB/s | sign-off bench, both levels |
| Partition cells | 21,000 planned | 9,437 (FIFO_DEPTH 8) | synthesis of the patched RTL |
| Top own cells | 13,000 planned | 11,094 | synthesis |
| Partition setup, SS / TT / FF | at least 0 | +24.0 / +82.3 / +114.6 ps | sign-off, `wds_pc_eco` |
| Partition hold | at least 0 | +4.3 ps (FF), 0.1 ps under release 1.0 | sign-off, `wds_pc_eco` |
| Top setup / hold, own sign-off | at least 0 | -183.3 / -126.0 ps (SS), host-clock ports only (open) | sign-off, `wds_top_eco` |
| Flat setup, func, SS / FF | at least 0 | +8.0 / +190.8 ps | `make flat-timing` |
| Flat hold, func, SS / FF | at least 0 | +21.9 / +6.0 ps | `make flat-timing` |
| Flat setup / hold, shift, SS | at least 0 | +299.3 / +21.9 ps | `make flat-timing` |
| ck_core insertion / skew | 595 / 100 ps | 369.4 / 26.6 ps (SS), 225.7 / 16.0 ps (FF) | `make skew-schedule` |
| ck_wr insertion / skew | 350 / 80 ps | 213.5 / 9.7 ps (SS), 127.2 / 9.5 ps (FF) | `make skew-schedule` |
| ck_ring insertion / skew | none set | 228.3 / 13.6 ps (SS), 142.1 / 9.4 ps (FF) | `make skew-schedule` |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | 83.1 to 85.8 ps SS, 49.6 to 51.3 ps FF (intent 41) | `make skew-schedule` |
| Hold buffers | under 10% of cell area | 4.65% of the block (partition 4.94%, top 3.51%) | `make budgets` |
| SLVT share | at most 28% | 1.15% of the block | `make budgets` |
| Partition starting utilization | 54% | 53.8% | `make budgets` |
| Channels between partitions | at most 12 um | 9.50 um | `make budgets` |
| IR drop, partition | at most 0.75% | 0.29% | sign-off, `wds_pc_eco` |
| IR drop, top | at most 2.25% | 1.95% (13.7 mV) | sign-off, `wds_top_eco` |
| Power, top (workload) | none | 98.7 mW, 84.7 mW of it in the partitions and SRAMs, 16 SRAMs at 3.03 mW each | sign-off, `wds_top_eco` |
| Mutants caught | at least 85% | partition 100%, top 100% (30 of 30); patched FIFO 35 of 36, the other proved equivalent | sign-off; `make fifo-mutants` |
| Line / branch coverage | at least 90% | partition 100 / 100%, top 100 / 99.5% | sign-off |
| Scan chains | at most 1,100 flops, each flushed | 23 chains, longest 1,051, all pass | `make scanshift` |
| Control outputs after reset | no unknown | none unknown | `make xcheck` |
| FIFO clear, crossings of 2 to 4 edges | no stale pointer | none; release 1.0 fails with 4 edges | `make model` (patched clear model), `make bench-late-sync` |
| FIFO power-up from unknown states | no lost or false burst | none in 504 power-ups at ratios 1/3, 1 and 3; the patched model finds one kind of start that loses bursts (open, row E8) | `make unit-eco`, `make model` |

Open items (each stands in `signoff/pending`):
- `wds_top_eco:slack` (and `wds_top:slack` of release 1.0), a fault of the sign-off command. It counts port budgets from the mean clock arrival at the level's own registers and leaves the registers of blocks out. The host clocks `ck_wr0` to `ck_wr3` reach registers only inside the partitions, so at the top the host ports and the host-clock scan ports are timed from the ideal clock edge, while each partition's timing view adds that partition's own insertion (194 ps at SS). The port check holds every `-min` at 0 ns, so the constraints cannot add that mean by number. The specification counts these budgets from the registers' mean arrival. In run r15 it gave -183.3 ps of output setup and -126.0 ps of hold at SS, against -182.0 and -125.9 ps in release 1.0 (run r12), on the same 12 outputs and 1,076 inputs. Flat timing (`make flat-timing`) sees the partitions' registers, times these ports from their mean arrival, and stands in for this item; it passes in both modes at SS and FF. The layout flow times these ports the same way (see `flow/common.tcl`).
- `wds_top_eco:frozen`, a fault of the sign-off command. The check stops with "frozen.start is the final layout itself" when the final DEF equals its start, and release 1.1 leaves the top's own layout exactly as release 1.0 built it. `make eco-top-same`, which the layout runs after rebuilding the top's database around the ECO'd partition's abstract, stands in: it holds the top's final DEF equal to release 1.0's byte for byte, and fails on a DEF with one partition moved by a site.

Weaknesses found and not removed:
- The clear is proved for crossings of 2 to 4 edges of the receiving clock, at a FIFO depth of 5 in `make model` and once at the depth of 8 outside it. With crossings of 5 edges both releases fail in the pointer copies, not in the clear: two writes within one `ck_core` cycle can leave the write pointer copy at a value that is no Johnson code, and the head opens over an unwritten entry.
- Power-up from an unknown state is not fully closed. Release 1.1 loses bursts at a clock ratio of 3 when the power-up leaves a request pulse in the core's request synchronizer, a stale acknowledge and the write pointer at 0: the write side takes the pulse's acknowledge for its own and restarts in a one-cycle gap (design review row E8, found by the patched clear model and confirmed in simulation; `make model-power-pulse` keeps it shown). Release 1.0 loses bursts from such starts too (row E5), and from more of them. The fix was not made, since it would change the RTL after the release run. Release 1.1 also fails from many starts with `ck_wr` five times as fast as `ck_core`, outside the allowed range of 1/3 to 3 (row E6), and its power-up margins are thin (row E8).
- The kit's SRAM has no layout, so the GDS holds it as an empty box, and its timing rests on a typical-only view taken with a 10% derate; every SRAM figure is an estimate.
- Thin margins that stand: flat setup of +8.0 ps at SS, set by the host data inputs through the parity check into the FIFO entries' error bit, and partition hold of +4.3 ps at FF on a scan input with a zero minimum budget. Neither has a change at its cause that gained margin (runs r10 and r14 in `runs/README.rst`).
- The partition is far under its planned 21,000 cells; nothing was added to reach it.
- The hand-off read checks the top's LEF and its SS and FF Liberty at a zero clock transition; the TT view, the GDS, the netlists and the SPEF are written but not read back.

## Use

| Command | What it does |
|---|---|
| `make test` | unit testbenches, among them the host FIFO on the patched RTL with its power-up case, and the four-state check after reset (the test command of CI) |
| `make layout` | both levels of release 1.0 from RTL to GDS, with the hand-off views of each level |
| `make eco` | `make layout`, then the ECO on the routed partition and the top rebuilt around it, with their GDS and views, under `build/eco/` |
| `make signoff` | `make eco`, then the sign-off command on the ECO'd partition and the top, then flat timing, the skew schedule, the budgets, scan shift and the four-state check on release 1.1; verdicts in `build/signoff/summary.txt` |
| `make timing-checks` | flat timing, skew schedule and budgets on the routed levels of release 1.0 (`make signoff` gives them release 1.1's inputs) |
| `make handoff` | the hand-off views of both levels of release 1.1 with the skew schedule in `build/handoff/`, after reading the top's views under a one-instance wrapper (`make handoff-read`) |
| `make bench-late-sync` | the clear race with a late synchronizer model, which must fail on release 1.0's RTL and pass on the patched RTL |
| `make fifo-mutants` | the targeted mutants of the patched host FIFO |
| `make clear-time` | the clear time of both releases at clock ratios of 1/3, 1 and 3 |
| `make model` | the four Murphi protocol models, among them the patched clear as built, and the check that release 1.0's clear still fails with 4-edge crossings (needs the Debian package rumur) |
| `make formal-mutant` | the sequential proof of the host FIFO against its surviving mutant (needs SymbiYosys and Yices; about 15 minutes) |
| `bash .ci/run` | the CI run |

`build/` is the output folder; make it a link to a cache folder of your own. The project needs the machine's `signoff` command (sign-off of each level; only SIGNOFF PASS counts as signed off). Synthesis, placement and routing, simulation and equivalence use the tools listed with their versions in `tools/README.rst`; OpenROAD, KLayout, Verilator, rumur and SymbiYosys do the rest.
