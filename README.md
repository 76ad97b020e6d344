# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`. It comes in two grades with the same ports, die and cycle behaviour: the 9 Gb/s grade at 1.125 GHz (release 1.4, whose RTL in `rtl/` is frozen at release 1.0 with each later release a patch in `eco/` applied as an ECO on the routed partition), and the 10 Gb/s grade at 1.25 GHz (release 2.2, its second layout of both levels from release 1.4's function, see `grade10g/README.rst`).

![Routed 10 Gb/s partition, release 2.2](doc/img/wds_pc_10g_22_layout.png)

![Routed 10 Gb/s top level, release 2.2](doc/img/wds_top_10g_22_layout.png)

## Status

Both partitions are **signed off** (SIGNOFF PASS): `wds_pc_eco4` of the 9 Gb/s grade in run r18 on commit 10462ff, and `wds_pc_10g_22` of the 10 Gb/s grade in run r21, `make signoff RELEASE=2.2` with `--record` on a clean checkout of commit 4c7827a (records in `runs/README.rst`, figures in `runs/signoff.csv`). Release 2.1's partition `wds_pc_10g` was signed off in run r20 on e8c0023, and `RELEASE=2.1` still rebuilds its final DEFs byte for byte. Neither top is signed off (SIGNOFF OPEN): each fails only on rows of `signoff/pending` whose reason is a fault of the sign-off command. The pictures are drawn from r21's final DEFs. CI passed on a clean clone of 570625f with an empty HOME in 791 s (15 of 15 steps). What each release changed is given in `doc/release.rst`.

The targets are listed in the table below with the figures of both grades. Release 2.2 lays the 10 Gb/s grade out anew to recover hold-buffer area and power, and the last four rows give its own targets.

| Target | Limit | 9 Gb/s, r18 | 10 Gb/s 2.1, r20 | 10 Gb/s 2.2, r21 |
|---|---|---|---|---|
| Sign-off, partition / top | SIGNOFF PASS | PASS / OPEN (slack, frozen) | PASS / OPEN (slack) | PASS / OPEN (slack) |
| Period, ck_core and host clocks | | 0.889 ns | 0.800 ns | 0.800 ns |
| Outline, partition / top | grade's goals | 3,279.9 / 68,565.7 um2 | 3,346.4 / 68,565.7 um2 | 3,346.4 / 68,565.7 um2 |
| Throughput | 144 / 160 GB/s | 144.00 GB/s | 160 GB/s | 160 GB/s |
| Partition setup SS / hold FF | 0 | +23.9 / +4.1 ps | +27.4 / +3.8 ps | +24.5 / +8.0 ps |
| Top setup / hold, own, SS | 0 | -182.7 / -126.0 ps (open) | -159.4 / -111.9 ps (open) | -153.5 / -104.6 ps (open) |
| Flat setup / hold, func, SS | 0 | +7.9 / +21.9 ps | +27.7 / +18.7 ps | +27.8 / +21.6 ps |
| Flat setup / hold, func, FF | 0 | +191.2 / +6.0 ps | +155.0 / +6.2 ps | +156.9 / +7.9 ps |
| Flat setup / hold, shift, SS | 0 | +299.3 / +21.9 ps | +367.4 / +18.7 ps | +430.6 / +21.6 ps |
| ck_core insertion / skew, SS | 595 / 100 ps | 369.4 / 26.6 ps | 394.1 / 33.9 ps | 390.6 / 16.2 ps |
| ck_wr insertion / skew, SS | 350 / 80 ps | 213.5 / 9.9 ps | 212.9 / 7.1 ps | 219.1 / 5.8 ps |
| SRAM clock offsets | 80 ps SS, each within 15 ps | all within 15 ps | all within 15 ps | all within 15 ps |
| Hold buffers, partition / top | 10% of cell area | 4.94 / 3.51% | 5.13 / 3.59% | 2.23 / 0.27% |
| SLVT, block | 28% | 1.15% | 3.87% | 6.43% |
| IR drop, partition / top | 0.75 / 2.25% (9G), 0.55 / 2.45% (10G) | 0.29 / 1.95% | 0.37 / 2.18% | 0.37 / 2.35% |
| Mutants caught, all (partition / top) | 85% | 96.7 / 96.7% | 96.7 / 96.7% | 96.7 / 96.7% |
| Line / branch coverage | 90% | 100 / 100% | 100 / 100% | 100 / 100% |
| Scan chains | 1,100 flops | 23, longest 1,052 | 23, longest 1,079 | 23, longest 1,079 |
| Spare gates, partition / top | about 1% of cells | none | 120 / 160 | 120 / 160 |
| Hand-off read-back | every view | 22 reads pass | 22 reads pass | 22 reads pass |
| Block hold buffers | 2.5% of cell area (2.2) | | 4.82% | 1.83%, met |
| Partition hold at FF | +6.0 ps (2.2) | | +3.8 ps | +8.0 ps, met |
| Block power at TT, sign-off command | 102.8 mW (2.2) | 98.7 mW | 108.2 mW | 110.8 mW, not met |
| Block power with the nets that partitions drive | | | 113.1 mW | 112.7 mW |

Open items:
- The 10 Gb/s power target of release 2.2 is not met. The command's block power leaves out the switching of the top's nets that the partitions' outputs drive, since a partition's timing view carries no power: 4.9 mW in release 2.1, 1.6 mW in release 2.2, whose buffers at the partition pins bring the write data into the count. On that complete basis the block went from 113.1 to 112.7 mW. Half of the block is the SRAMs' clock pins (54.8 mW) and a fifth the registers, which the RTL, frozen in this release, does not gate. Three attempts (the traced fixes, power recovery on cells with slack, larger clock-tree leaves) are given in `doc/specification.rst`, section 13.13. `make trace-boundary` gives the uncounted part.
- The TSV nets load the partition's pins with up to 23.6 fF against the 10 fF of its constraints (25.8 fF in release 2.1). Flat timing and the top's timing read the real load and pass.
- The top's slack check times the host ports from the ideal clock edge in both grades. Flat timing stands in and passes.
- The 9 Gb/s top's frozen check stops when its final DEF equals its start. `make eco4-top-same` stands in.
- One sign-off mutant of each partition is caught only by the unit bench `wds_pc_sched_tb`, and one of each top by no bench. No port of the top can show them in release 1.4 (`make formal-sched-loaded`, `make formal-mutant-eco3`). The 10 Gb/s sources keep the scheduler and the FIFO's run flag and handshake, so the same is reasoned for them, not proved.
- The testbench's run `rst_tail` takes its host clock at 0.266 ns at 0.800 ns, a ratio 0.25% above the interface's 3, since at 0.267 ns the case that it aims at cannot arise.
- The top's IR drop on VSS is 2.35% against 2.45%, and the partition's SLVT share rose to 7.29% in release 2.2 for a cause that was not traced.
- The FIFO's head after a clear relies on the clock ratio range of 1/3 to 3.
- `scan_en` is timed in no mode, and no pattern set is handed over. Patterns for release 2.1 do not fit release 2.2, whose host chains run along the FIFO entries' clock gates. The SRAM figures rest on a typical-only view with no layout.

## Build and sign-off

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset, as CI runs them |
| `make layout` | release 1.0, both levels from RTL to GDS |
| `make eco` | `make layout`, then the ECOs of releases 1.1 (`build/eco/`), 1.2 (`build/eco2/`), 1.3 (`build/eco3/`) and 1.4, the scan ECO (`build/eco4/`) |
| `make signoff` | `make eco`, the sign-off of both levels and the block's own checks, verdicts in `build/signoff/summary.txt` (`RELEASE=1.3`, `1.2`, `1.1` or `1.0` for the earlier ones, `RELEASE=2.2` or `2.1` for the 10 Gb/s grade) |
| `make g10` | the 10 Gb/s grade, both levels from its sources to GDS under `build/g10/` (release 2.1) or, with `RELEASE=2.2`, under `build/g22/` |
| `make trace` | hold buffers of both levels by class, the host inputs' hold in flat timing, and the power by component with the nets that partitions drive (`RELEASE=2.1` or `2.2`, after the sign-off) |
| `make g10-function` | the 10 Gb/s sources' proofs, benches and mutants |
| `make g10-equiv-pc`, `g10-layout-same` | the placed 10 Gb/s partition against its RTL (`RELEASE=2.2` for release 2.2's), and release 2.1's final DEFs against release 2.0's |
| `make bench-periods`, `bench-guard-fails` | every testbench run at 0.889 and 0.800 ns on both grades' sources, and the reset guard on a copy without it |
| `make timing-plan-10g` | release 1.4 re-timed flat at 0.800 ns, by path class |
| `make handoff` | the hand-off views of both levels and the skew schedule in `build/handoff/`, each read back first (`RELEASE=2.2` or `2.1` for the 10 Gb/s grade) |
| `make timing-checks` | flat timing, skew schedule and budgets on release 1.0 |
| `make model` | the Murphi protocol models, 12 minutes at 8 threads (`make model-power-pulse-1.2-free`, 16 minutes, runs apart) |
| `make bench-late-sync`, `-eco2`, `-eco3` | the clear race under late synchronizers |
| `make fifo-mutants`, `-eco2`, `-eco3` | targeted mutants of the release 1.1, 1.2 and 1.3 host FIFO |
| `make unit-e8`, `make unit-e9` | the power-up starts that fail release 1.1 and 1.2 and pass the release after |
| `make clear-time` | the clear times of every release |
| `make formal-mutant`, `-eco3` | the sequential proofs of the release 1.0 and 1.3 host FIFO against their surviving mutants (about 15 and 33 minutes) |
| `make formal-sched-loaded` | the proof that the scheduler's loaded flag at 1 opens no slot at the top (2 minutes) |
| `bash .ci/run` | the CI run, on the 10 Gb/s grade's release 2.2 (release 1.4's function sign-off and ECO runs are the make targets above) |

`build/` is the output folder and should be a link to a cache folder of your own.

## Tools

The project needs the machine's sign-off command `signoff`, and only SIGNOFF PASS counts as signed off. The tools for synthesis, placement and routing, simulation and equivalence are listed with their versions in `tools/README.rst`. OpenROAD, KLayout, Verilator, rumur (Debian package) and SymbiYosys with Yices do the rest.
