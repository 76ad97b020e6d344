# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7 at 1.125 GHz. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`. The RTL in `rtl/` is frozen at release 1.0, and each later release is a patch in `eco/` applied as an ECO on the routed partition.

![Routed partition](doc/img/wds_pc_eco2_layout.png)

![Routed top level](doc/img/wds_top_layout.png)

## Status

This is release 1.2. The partition `wds_pc` is **signed off** (SIGNOFF PASS). The top `wds_top` is **not signed off**, because its slack and frozen checks stay open as faults of the sign-off command. Figures come from run r16, `make signoff` with `--record` on a clean checkout of commit c298115 (records in `runs/README.rst`, figures in `runs/signoff.csv`). The partition picture is drawn from r16's final DEF, and the top's own layout is still release 1.0's. What each release changed, with its runs and CI, is given in the release note `doc/release.rst`.

The targets are listed in the table below with the figures of r16.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | PASS / OPEN (slack, frozen), 28 checks passed each |
| ECO cells added / removed / resized / moved, nets rerouted | goals 8 / 3 / 1 / 0, 30 | 6 / 3 / 0 / 0, 20 |
| Outline, partition / top | 3,300 / 68,600 um2 | 3,279.9 / 68,565.7 um2 |
| Throughput | 144 GB/s | 144.00 GB/s |
| Cells, partition / top own | 21,000 / 13,000 estimated | 9,454 (FIFO_DEPTH 8) / 11,094 |
| Partition setup, SS / TT / FF | 0 | +24.0 / +82.1 / +114.8 ps |
| Partition hold, FF | 0 | +4.2 ps |
| Top setup / hold, own, SS | 0 | -183.3 / -126.0 ps, host-clock ports (open) |
| Flat setup / hold, func, SS | 0 | +8.0 / +21.9 ps |
| Flat setup / hold, func, FF | 0 | +190.8 / +6.0 ps |
| Flat setup / hold, shift, SS | 0 | +299.3 / +21.9 ps |
| SRAM clock offsets | 80 ps SS, about 40 ps FF, each within 15 ps | all within 15 ps |
| Hold buffers / SLVT | 10% of cell area / 28% | 4.65% / 1.16% |
| Partition utilization / channels | 54% / 12 um | 53.8% / 9.50 um |
| IR drop, partition / top | 0.75% / 2.25% | 0.29% / 1.95% |
| Power, top | none | 98.7 mW |
| Mutants caught | 85% | 100% at both levels, FIFO 46 of 47 (one equivalent) |
| Line / branch coverage | 90% | partition 100 / 100%, top 100 / 99.5% |
| Scan chains | 1,100 flops, each flushed | 23, longest 1,051, all pass |
| Hand-off read-back | every view | 22 reads pass |
| FIFO clear, crossings of 2 to 4 edges | no stale pointer | none |
| FIFO power-up | no lost or false burst | none lost, a false burst with a late crossing (open) |

Open items:
- The top's slack check times the host-clock ports from the ideal clock edge. Flat timing stands in and passes.
- The top's frozen check stops when its final DEF equals its start. `make eco2-top-same` stands in.
- A synchronizer bit resolving late at power-up can give a false burst at the first pop.
- A host clear that overlaps a core reset ends after it, so `hw{p}_rdy` counts from the later release.
- `make bench-late-sync-eco2` fails 3 of 8 seeds on an unknown `hw_rdy` at power-up.
- Every SRAM figure is an estimate (no layout, typical-only view).

## Build and sign-off

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset, as CI runs them |
| `make layout` | release 1.0, both levels from RTL to GDS |
| `make eco` | `make layout`, then the ECOs of releases 1.1 (`build/eco/`) and 1.2 (`build/eco2/`) |
| `make signoff` | `make eco`, the sign-off of both levels and the block's own checks, verdicts in `build/signoff/summary.txt` (`RELEASE=1.1` or `1.0` for the earlier ones) |
| `make handoff` | the hand-off views of both levels and the skew schedule in `build/handoff/`, each read back first |
| `make timing-checks` | flat timing, skew schedule and budgets on release 1.0 |
| `make model` | the Murphi protocol models |
| `make bench-late-sync`, `make bench-late-sync-eco2` | the clear race under late synchronizers |
| `make fifo-mutants`, `make fifo-mutants-eco2` | targeted mutants of the release 1.1 and 1.2 host FIFO |
| `make unit-e8` | the power-up start that fails release 1.1 and passes release 1.2 |
| `make clear-time` | the clear times of every release |
| `make formal-mutant` | the sequential proof of the host FIFO against its surviving mutant (about 15 minutes) |
| `bash .ci/run` | the CI run |

`build/` is the output folder and should be a link to a cache folder of your own.

## Tools

The project needs the machine's sign-off command `signoff`, and only SIGNOFF PASS counts as signed off. The tools for synthesis, placement and routing, simulation and equivalence are listed with their versions in `tools/README.rst`. OpenROAD, KLayout, Verilator, rumur (Debian package) and SymbiYosys with Yices do the rest.
