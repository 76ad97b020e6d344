# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`.

![Routed top level](doc/img/wds_top_layout.png)

## Status

This is release 1.2. It is release 1.0's layout with two functional ECOs on the routed partition, the second stacked on the first. Release 1.1 made the host FIFO's clear handshake independent of how many edges each crossing takes. Release 1.2 lets the FIFO's clear acknowledge rise only while the partition's synchronized core reset is released, which closes a loss of bursts after power-up with a request pulse left in the core's request synchronizer (design review row E8). Both changes are patches on the frozen RTL (`eco/`, described in `eco/README.rst`), applied by one scripted stage, release 1.2 on release 1.1's routed database (`make eco`). The top's own layout is unchanged. The partition `wds_pc` is **signed off** under release 1.2's configuration (SIGNOFF PASS). The top `wds_top` is **not signed off**: every check of its whole run passes except slack and frozen, which stay open as faults of the sign-off command (below). The release note is `doc/release.rst`, and the hand-off views of both levels with the skew schedule are built and read back by `make handoff` (`doc/integration.rst`, section 1).

Figures come from run r16, `make signoff` with `--record` on a clean checkout of commit c298115 (records in `runs/README.rst`, recorded figures in `runs/signoff.csv`), and `make handoff` on the same checkout. The partition picture `doc/img/wds_pc_eco2_layout.png` is drawn from r16's final DEF of the second ECO; the top's picture is release 1.0's, whose own layout is unchanged. Releases 1.0 and 1.1 stay buildable: `make layout` builds release 1.0 from `rtl/`, `make eco` builds release 1.1 under `build/eco/` on the way to 1.2, `RELEASE=1.1` or `RELEASE=1.0` selects their sign-off and hand-off (not run for this release), and checkouts of 9e43cb6 and 34789c4 give them whole. CI (`.ci/run`) passed on a clean clone of commit 7991c8e with an empty HOME in 834 s (and on eae582d in 1,066 s): 15 steps passed, 0 failed, among them the bench, mutants and coverage of both levels on the release 1.2 RTL, the FIFO mutants of release 1.2, both ECOs on the routed partition with the second's frozen check, the ECO bad cases and `make test`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, `wds_pc_eco2` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, slack and frozen open | sign-off, `wds_top_eco2` |
| Second ECO size | at most the estimate's goals | 6 cells added, 3 removed, 0 resized, 0 moved, 20 nets rerouted (goals 8, 3, 1, 0, 30) | sign-off frozen check and goals, `wds_pc_eco2` |
| Outline, partition / top | at most 3,300 / 68,600 um2 | 3,279.9 / 68,565.7 um2 | sign-off goals |
| Throughput (bench workload) | at least 144 GB/s | 144.00 GB/s | sign-off bench, both levels |
| Partition cells | 21,000 planned | 9,454 (FIFO_DEPTH 8) | synthesis of the twice-patched RTL |
| Top own cells | 13,000 planned | 11,094 | synthesis |
| Partition setup, SS / TT / FF | at least 0 | +24.0 / +82.1 / +114.8 ps | sign-off, `wds_pc_eco2` |
| Partition hold | at least 0 | +4.2 ps (FF), 0.07 ps under release 1.1 (explained in r16) | sign-off, `wds_pc_eco2` |
| Top setup / hold, own sign-off | at least 0 | -183.3 / -126.0 ps (SS), host-clock ports only (open) | sign-off, `wds_top_eco2` |
| Flat setup, func, SS / FF | at least 0 | +8.0 / +190.8 ps | `make flat-timing` |
| Flat hold, func, SS / FF | at least 0 | +21.9 / +6.0 ps | `make flat-timing` |
| Flat setup / hold, shift, SS | at least 0 | +299.3 / +21.9 ps | `make flat-timing` |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | as in `doc/skew_schedule.rst` (r16), all within 15 ps | `make skew-schedule` |
| Hold buffers | under 10% of cell area | 4.65% of the block | `make budgets` |
| SLVT share | at most 28% | 1.16% of the block | `make budgets` |
| Partition starting utilization | 54% | 53.8% | `make budgets` |
| Channels between partitions | at most 12 um | 9.50 um | `make budgets` |
| IR drop, partition | at most 0.75% | 0.29% | sign-off, `wds_pc_eco2` |
| IR drop, top | at most 2.25% | 1.95% (13.7 mV) | sign-off, `wds_top_eco2` |
| Power, top (workload) | none | 98.7 mW | sign-off, `wds_top_eco2` |
| Mutants caught | at least 85% | partition 100%, top 100%; release 1.2 FIFO 46 of 47, the other proved equivalent | sign-off; `make fifo-mutants-eco2`, `make formal-request` |
| Line / branch coverage | at least 90% | partition 100 / 100%, top 100 / 99.5% | sign-off |
| Scan chains | at most 1,100 flops, each flushed | 23 chains, longest 1,051, all pass | `make scanshift` |
| Control outputs after reset | no unknown | none unknown | `make xcheck` |
| Hand-off read-back | every view of both levels | 22 reads pass (GDS, LEF, netlist with SPEF at SS/TT/FF, Liberty SS/TT/FF, SDC func/shift) | `make handoff` |
| FIFO clear, crossings of 2 to 4 edges | no stale pointer | none; release 1.0 fails with 4 edges | `make model` |
| FIFO power-up from unknown states | no lost or false burst | none lost or repeated from any start (model); none in 540 power-ups and 200 random starts of the bench; a false burst at the first pop when a crossing resolves late (open, row E9) | `make model`, `make unit-eco2`, `make unit-e8` |

Open items (each stands in `signoff/pending`):
- `wds_top_eco2:slack` (as `wds_top_eco:slack` and `wds_top:slack` of the earlier releases), a fault of the sign-off command. It counts port budgets from the mean clock arrival at the level's own registers and leaves the registers of blocks out. The host clocks `ck_wr0` to `ck_wr3` reach registers only inside the partitions, so at the top the host ports and the host-clock scan ports are timed from the ideal clock edge, while each partition's timing view adds that partition's own insertion (194 ps at SS). The specification counts these budgets from the registers' mean arrival. Retried in r16, it gave -183.3 ps of output setup and -126.0 ps of hold at SS on the same 12 outputs and 1,076 inputs as r15. Flat timing (`make flat-timing`) sees the partitions' registers, times these ports from their mean arrival, stands in for this item, and passes in both modes at SS and FF.
- `wds_top_eco2:frozen`, a fault of the sign-off command. The check stops with "frozen.start is the final layout itself" when the final DEF equals its start, and release 1.2 leaves the top's own layout exactly as release 1.1 (and 1.0) built it. `make eco2-top-same` stands in: it holds the top's final DEF equal to release 1.1's byte for byte, and fails on a DEF with one partition moved by a site.

Weaknesses found and not removed:
- Power-up with a synchronizer bit resolving late is not closed, in release 1.2 as in 1.1 (design review row E9, found by the clear model and by a fresh review's simulation at a ratio of 1/3): the head can be valid over an unwritten entry at `ck_core` edge 15, the first pop after the top's core reset of 8 cycles, and the host's restart can take over 12 cycles. The model proves the data safe with the first pop at edge 21; a longer power-up core reset, a core reset released after every host reset, or a head held closed until the first clear would close it, and none was made.
- A host clear that overlaps a core reset ends only after the core reset, so at power-up `hw{p}_rdy` counts from the later release (up to about 15 cycles of the slower clock after the ports' later release in the review's simulation), and during an overlap the 12 cycles of the interface do not hold.
- `make bench-late-sync-eco2` fails 3 of 8 seeds on release 1.2 with `hw_rdy` unknown for a cycle at power-up (unknown start bits of the write pointer copy); the same seeds pass from random two-state starts. It is kept as a listed miss and is not in CI; the release 1.2 FIFO mutants use seeds 3 to 6.
- The clear is proved for crossings of 2 to 4 edges at a FIFO depth of 5; with crossings of 5 edges every release fails in the pointer copies, not in the clear. The model starts each flop of the write pointer copy at 0 or at code 1, and takes the partition's core reset as asserted from the first edge, which the review's simulation found is not always so (those cases passed there).
- The kit's SRAM has no layout, so the GDS holds it as an empty box, and its timing rests on a typical-only view taken with a 10% derate; every SRAM figure is an estimate.
- Thin margins that stand: flat setup of +8.0 ps at SS on the host data inputs through the parity check, and partition hold of +4.2 ps at FF on a port with a zero minimum budget.
- The partition is far under its planned 21,000 cells; nothing was added to reach it.

## Use

| Command | What it does |
|---|---|
| `make test` | unit testbenches, among them the host FIFO on the release 1.1 and 1.2 RTL with its power-up case and the E8 start, and the four-state check after reset (the test command of CI) |
| `make layout` | both levels of release 1.0 from RTL to GDS, with the hand-off views of each level |
| `make eco` | `make layout`, then release 1.1's ECO on the routed partition (`build/eco/`), then release 1.2's on release 1.1's (`build/eco2/`), each with the top rebuilt around it, GDS and views |
| `make signoff` | `make eco`, then the sign-off command on the ECO'd partition and the top, then flat timing, the skew schedule, the budgets, scan shift and the four-state check on release 1.2 (`RELEASE=1.1` or `1.0` for the earlier ones); verdicts in `build/signoff/summary.txt` |
| `make timing-checks` | flat timing, skew schedule and budgets on the routed levels of release 1.0 (`make signoff` gives them release 1.2's inputs) |
| `make handoff` | the hand-off views of both levels of release 1.2 with the skew schedule in `build/handoff/`, after reading every view back (`make handoff-read`; `make handoff-read-fails` shows the reads stopping on bad inputs) |
| `make bench-late-sync` | the clear race with a late synchronizer model, which must fail on release 1.0's RTL and pass on the patched RTL |
| `make fifo-mutants`, `make fifo-mutants-eco2` | the targeted mutants of the release 1.1 and 1.2 host FIFO |
| `make unit-e8` | the E8 power-up start, which must fail on release 1.1 and pass on release 1.2 |
| `make bench-late-sync-eco2` | the late-synchronizer run on release 1.2 (fails 3 of 8 seeds, a listed miss) |
| `make clear-time` | the clear time of releases 1.0 to 1.2 at clock ratios of 1/3, 1 and 3 |
| `make model` | the four Murphi protocol models, among them the clear of release 1.2 as built from every power-up start, the same with exact crossings at power-up, the E8 pair (release 1.1 fails, 1.2 passes) and the check that release 1.0's clear still fails with 4-edge crossings (needs the Debian package rumur) |
| `make formal-mutant` | the sequential proof of the host FIFO against its surviving mutant (needs SymbiYosys and Yices; about 15 minutes) |
| `bash .ci/run` | the CI run |

`build/` is the output folder; make it a link to a cache folder of your own. The project needs the machine's `signoff` command (sign-off of each level; only SIGNOFF PASS counts as signed off). Synthesis, placement and routing, simulation and equivalence use the tools listed with their versions in `tools/README.rst`; OpenROAD, KLayout, Verilator, rumur and SymbiYosys do the rest.
