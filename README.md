# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`. The RTL in `rtl/` is frozen at release 1.0, and each later release is a patch in `eco/` applied as an ECO on the routed partition.

![Routed partition](doc/img/wds_pc_eco4_layout.png)

![Routed top level](doc/img/wds_top_layout.png)

## Status

This is release 1.4. The partition `wds_pc` is **signed off** (SIGNOFF PASS). The top `wds_top` is **not signed off**, because its slack and frozen checks stay open as faults of the sign-off command. Figures come from run r18, `make signoff` with `--record` on a clean checkout of commit 10462ff (records in `runs/README.rst`, figures in `runs/signoff.csv`). The partition picture is drawn from r18's final DEF, and the top's own layout is still release 1.0's. CI passed on a clean clone of 3fcaa93 with an empty HOME in 1,002 s (15 of 15 steps). What each release changed, with its runs and CI, is given in the release note `doc/release.rst`.

The targets are listed in the table below with the figures of r18.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | PASS / OPEN (slack, frozen), 28 checks passed each |
| Scan ECO cells added / removed / resized / moved, nets rerouted | goals 6 / 0 / 3 / 3, 40 | 0 / 0 / 3 / 2, 13 (estimate 2 / 0 / 3 / 1, 25) |
| Outline, partition / top | 3,300 / 68,600 um2 | 3,279.9 / 68,565.7 um2 |
| Throughput | 144 GB/s | 144.00 GB/s |
| Cells, partition / top own | 21,000 / 13,000 estimated | 9,290 (FIFO_DEPTH 8) / 11,094 |
| Partition setup, SS / TT / FF | 0 | +23.9 / +82.3 / +114.6 ps |
| Partition hold, FF | 0 | +4.1 ps (release 1.3: +4.4) |
| Top setup / hold, own, SS | 0 | -182.7 / -126.0 ps, host-clock ports (open) |
| Flat setup / hold, func, SS | 0 | +7.9 / +21.9 ps |
| Flat setup / hold, func, FF | 0 | +191.2 / +6.0 ps |
| Flat setup / hold, shift, SS | 0 | +299.3 / +21.9 ps |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | all within 15 ps |
| Hold buffers / SLVT | 10% of cell area / 28% | 4.65% / 1.15% |
| Partition utilization / channels | 54% / 12 um | 53.8% / 9.50 um |
| IR drop, partition / top | 0.75% / 2.25% | 0.29% / 1.95% |
| Power, top | none | 98.7 mW |
| Mutants caught, sign-off, own bench (all / control) | 85% / 70% | partition 96.7 / 100%, top 96.7 / 100% (release 1.2: 100 / 100%) |
| Line / branch coverage | 90% | partition 100 / 100%, top 100 / 100% |
| Scan chains | 1,100 flops, each flushed | 23, longest 1,052, all pass, no flop off a chain |
| Hand-off read-back | every view | 22 reads pass |
| `make model` | passes, every run in its bound | passes in 722 s at 8 threads, restart figures proved |

Open items:
- The top's slack check times the host-clock ports from the ideal clock edge. Flat timing stands in and passes.
- The top's frozen check stops when its final DEF equals its start. `make eco4-top-same` stands in.
- Two sign-off mutants survive the design's own testbench, and no port of the top can show them: the host reset at 1 in PC 2's run flag, proved equal at the FIFO's ports (`make formal-mutant-eco3`), and the scheduler's loaded flag at 1, proved unable to open a slot at the top (`make formal-sched-loaded`). Both figures stay below release 1.2's 100%.
- The partition's hold at FF fell by 0.27 ps to +4.1 ps, from coupling on an unchanged clock net (run record r18).
- The FIFO's head after a clear relies on the clock ratio range of 1/3 to 3, with one edge of margin at 3.
- `scan_en` is timed in no mode; the tester keeps it 4 ns from the scan clock edges. No pattern set is handed over.
- Every SRAM figure is an estimate (no layout, typical-only view).

## Build and sign-off

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset, as CI runs them |
| `make layout` | release 1.0, both levels from RTL to GDS |
| `make eco` | `make layout`, then the ECOs of releases 1.1 (`build/eco/`), 1.2 (`build/eco2/`), 1.3 (`build/eco3/`) and 1.4, the scan ECO (`build/eco4/`) |
| `make signoff` | `make eco`, the sign-off of both levels and the block's own checks, verdicts in `build/signoff/summary.txt` (`RELEASE=1.3`, `1.2`, `1.1` or `1.0` for the earlier ones) |
| `make handoff` | the hand-off views of both levels and the skew schedule in `build/handoff/`, each read back first |
| `make timing-checks` | flat timing, skew schedule and budgets on release 1.0 |
| `make model` | the Murphi protocol models, 12 minutes at 8 threads (`make model-power-pulse-1.2-free`, 16 minutes, runs apart) |
| `make bench-late-sync`, `-eco2`, `-eco3` | the clear race under late synchronizers (CI runs `-eco3`, whose RTL release 1.4 keeps) |
| `make fifo-mutants`, `-eco2`, `-eco3` | targeted mutants of the release 1.1, 1.2 and 1.3 host FIFO (CI runs `-eco3`, whose RTL release 1.4 keeps) |
| `make unit-e8`, `make unit-e9` | the power-up starts that fail release 1.1 and 1.2 and pass the release after |
| `make clear-time` | the clear times of every release |
| `make formal-mutant`, `-eco3` | the sequential proofs of the release 1.0 and 1.3 host FIFO against their surviving mutants (about 15 and 33 minutes) |
| `make formal-sched-loaded` | the proof that the scheduler's loaded flag at 1 opens no slot at the top (2 minutes) |
| `bash .ci/run` | the CI run |

`build/` is the output folder and should be a link to a cache folder of your own.

## Tools

The project needs the machine's sign-off command `signoff`, and only SIGNOFF PASS counts as signed off. The tools for synthesis, placement and routing, simulation and equivalence are listed with their versions in `tools/README.rst`. OpenROAD, KLayout, Verilator, rumur (Debian package) and SymbiYosys with Yices do the rest.
