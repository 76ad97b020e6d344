# Lazulite-WDS

Lazulite-WDS is an HBM4 base-die write-data serializer and TSV time-multiplexer in ASAP7. It takes 256-bit write bursts for four pseudo-channels from the host PHY, buffers them per stack ID in sixteen 64 x 256 SRAMs, and sends each burst as two SEC-DED-coded 128-bit beats on two TSV write groups per pseudo-channel, with spare-TSV repair. It is built as a partition `wds_pc`, hardened and placed four times, under a top `wds_top`. It comes in two grades with the same ports, die and cycle behaviour: the 9 Gb/s grade at 1.125 GHz (release 1.4, whose RTL in `rtl/` is frozen at release 1.0 with each later release a patch in `eco/` applied as an ECO on the routed partition), and the 10 Gb/s grade at 1.25 GHz (release 2.4, release 1.4's function with each SRAM's clock gated by its chip enable and each SRAM's write data gated by its write enable, on release 2.3's partition and a new top, see `grade10g/README.rst`).

![Routed 10 Gb/s partition, releases 2.3 and 2.4](doc/img/wds_pc_10g_23_layout.png)

![Routed 10 Gb/s top level, release 2.4](doc/img/wds_top_10g_24_layout.png)

## Status

Both partitions are **signed off** (SIGNOFF PASS): `wds_pc_eco4` of the 9 Gb/s grade in run r18 on commit 10462ff, and `wds_pc_10g_23` of the 10 Gb/s grade in run r23, `make signoff RELEASE=2.4` with `--record` on a clean checkout of commit 00615ea (records in `runs/README.rst`, figures in `runs/signoff.csv`), as before in run r22 for release 2.3. Earlier partitions of the grade were signed off in runs r21 and r20; `RELEASE=2.3`, `2.2` and `2.1` still rebuild their final DEFs byte for byte (`make g10-layout-same`), and the inputs of the 9 Gb/s releases did not change. Neither top is signed off (SIGNOFF OPEN): each fails only items of its slack check that rows of `signoff/pending` name one by one, output setup in func mode at SS (at the 9 Gb/s tops also at TT) and hold at every corner in both modes, and whose reason is a fault of the sign-off command; every other item of the check passes and gates (run r24, the slack check alone on all nine tops on commit e2f69f1; `make signoff` for releases 1.4 and 2.4 on that commit repeated the verdicts and recorded figures of r18 and r23). Every own check of r23 passes, the power on the full basis included. The pictures are drawn from DEFs equal to r23's. CI passed on a clean clone of 35f054e with an empty HOME in 1,430 s (24 of 24 steps). What each release changed is given in `doc/release.rst`.

The targets are listed in the table below with the figures of both grades. Release 2.2 laid the 10 Gb/s grade out anew to recover hold-buffer area, release 2.3 gates the SRAM clocks and release 2.4 the SRAM write data to meet the power target; the last five rows give those targets. Release 2.1's figures are in `runs/README.rst`.

| Target | Limit | 9 Gb/s, r18 | 10 Gb/s 2.2, r21 | 10 Gb/s 2.3, r22 | 10 Gb/s 2.4, r23 |
|---|---|---|---|---| --- |
| Sign-off, partition / top | SIGNOFF PASS | PASS / OPEN (slack, frozen) | PASS / OPEN (slack) | PASS / OPEN (slack) | PASS / OPEN (slack) |
| Period, ck_core and host clocks | | 0.889 ns | 0.800 ns | 0.800 ns | 0.800 ns |
| Outline, partition / top | grade's goals | 3,279.9 / 68,565.7 um2 | 3,346.4 / 68,565.7 um2 | 3,346.4 / 68,565.7 um2 | 3,346.4 / 68,565.7 um2 |
| Throughput | 144 / 160 GB/s | 144.00 GB/s | 160 GB/s | 160 GB/s | 160 GB/s |
| Partition setup SS / hold FF | 0 | +23.9 / +4.1 ps | +24.5 / +8.0 ps | +16.8 / +8.0 ps | +16.8 / +8.0 ps |
| Top setup / hold, own, SS | 0 | -182.7 / -126.0 ps (open) | -153.5 / -104.6 ps (open) | -179.8 / -99.6 ps (open) | -181.4 / -99.8 ps (open) |
| Flat setup / hold, func, SS | 0 | +7.9 / +21.9 ps | +27.8 / +21.6 ps | +31.9 / +21.7 ps | +19.6 / +21.7 ps |
| Flat setup / hold, func, FF | 0 | +191.2 / +6.0 ps | +156.9 / +7.9 ps | +147.2 / +8.0 ps | +140.9 / +8.0 ps |
| Flat setup / hold, shift, SS | 0 | +299.3 / +21.9 ps | +430.6 / +21.6 ps | +459.5 / +21.7 ps | +456.6 / +21.7 ps |
| ck_core insertion / skew, SS | 595 / 100 ps | 369.4 / 26.6 ps | 390.6 / 16.2 ps | 379.8 / 20.5 ps | 376.8 / 19.5 ps |
| ck_wr insertion / skew, SS | 350 / 80 ps | 213.5 / 9.9 ps | 219.1 / 5.8 ps | 219.0 / 6.7 ps | 218.9 / 6.7 ps |
| SRAM clock offsets | 80 ps SS, each within 15 ps | all within 15 ps | all within 15 ps | 75.4-80.5 ps SS, 47.8-51.1 ps FF | 76.4-79.2 ps SS, 48.5-50.5 ps FF |
| Hold buffers, partition / top | 10% of cell area | 4.94 / 3.51% | 2.23 / 0.27% | 2.23 / 0.26% | 2.23 / 0.33% |
| SLVT, block | 28% | 1.15% | 6.43% | 2.64% | 0.55% |
| IR drop, partition / top | 0.75 / 2.25% (9G), 0.55 / 2.45% (10G) | 0.29 / 1.95% | 0.37 / 2.35% | 0.36 / 2.14% | 0.36 / 2.13% |
| Mutants caught, all (partition / top) | 85% | 96.7 / 96.7% | 96.7 / 96.7% | 100 / 93.3% | 100 / 93.3% |
| Line / branch coverage | 90% | 100 / 100% | 100 / 100% | 100 / 100% | 100 / 100% |
| Scan chains | 1,100 flops | 23, longest 1,052 | 23, longest 1,079 | 23, longest 1,079 | 23, longest 1,079 |
| Spare gates, partition / top | about 1% of cells | none | 120 / 160 | 120 / 160 | 120 / 210 |
| Hand-off read-back | every view | 22 reads pass | 22 reads pass | 22 reads pass | 22 reads pass |
| Block hold buffers | 2.5% of cell area (2.2) | | 1.83%, met | 1.83%, met | 1.80%, met |
| Partition hold at FF | +6.0 ps (2.2) | | +8.0 ps, met | +8.0 ps, met | +8.0 ps, met |
| Block power at TT, sign-off command | 102.8 mW (2.2) | 98.7 mW | 110.8 mW, not met | 79.0 mW, met | 78.5 mW, met |
| Block power with the nets that partitions drive | | | 112.7 mW | 79.4 mW, met | 78.9 mW, met |
| Block power on the full basis, with the SRAM bus inputs at the layout's timing | 102.8 mW (2.4) | | | 107.0 mW | 100.1 mW, met |

Open items:
- The top's slack check times the host ports from the ideal clock edge in both grades (6 output and about 1,070 hold endpoints of release 2.4). Flat timing stands in and passes in both modes at SS and FF. At the 9 Gb/s tops the check also misses output setup at TT by 29 ps at three host-clock scan outputs, which rows keyed to the whole check had hidden until run r24; `make flat-timing` does not time TT, and a single flat run at TT in func mode (run r24, +140.9 ps at release 1.4) stands in. The pending rows name items, which the command forms by check, mode and corner: a new miss at another endpoint of a named item, such as another hold endpoint, would leave the verdict unchanged, and only the report's endpoint counts would show it.
- The sign-off command charges the SRAM view's internal energy of its bus inputs (0.013 pJ a transition of `wd_in` and `addr_in`) to no pin, and the partition's timing view carries no power for the top's nets that partition outputs drive. Both are faults of the command. From release 2.4 the project's own checks count both (`make trace-power-full`), the bus inputs with the layout's timing, and the full-basis row gives the result; the command's row leaves them out.
- The write-data gates pulse where the enable of the SRAM just written falls after the next burst's data rise, at every gate, since the decode and its 256-load tree are up to 230 ps slower than the data at TT: 6.95 mW by the bound, 6.67 mW in the timed replay. One SRAM's decode (`u_buf1.u_sram3`) can also pass a decode pulse (0.4 mW by the bound, none in the replay). The bound rejects pulses narrower than the passing cell's least delay, as the replay's simulator does; without that rule the full basis would read 106.5 mW.
- Two sign-off mutants of the 10 Gb/s top survive its bench: the inverted clock at one SRAM gate (caught by the gate proof's bad case, `make g23-gate-proof-fails`, not by a bench) and the FIFO run flag's reset term, reasoned unobservable as before. One sign-off mutant of each 9 Gb/s partition is caught only by the unit bench `wds_pc_sched_tb`.
- The 9 Gb/s top's frozen check stops when its final DEF equals its start. `make eco4-top-same` stands in.
- The testbench's run `rst_tail` takes its host clock at 0.266 ns at 0.800 ns, a ratio 0.25% above the interface's 3.
- The FIFO's head after a clear relies on the clock ratio range of 1/3 to 3.
- `scan_en` is timed in no mode, and no pattern set is handed over. Patterns for release 2.1 do not fit releases 2.2 to 2.4, whose host chains run along the FIFO entries' clock gates. The SRAM figures rest on a typical-only view with no layout.
- The reruns of the workload for the power checks take Verilator, since the project's simulator draws other random data from the same seed (see `tools/README.rst`). `make bench-periods` runs the bench only on the sources of releases 1.4 and 2.1, whose cells the kit's models cover; `make g10-bench` runs it on releases 2.3 and 2.4.

## Build and sign-off

| Command | What it does |
|---|---|
| `make test` | unit testbenches and the four-state check after reset, as CI runs them |
| `make layout` | release 1.0, both levels from RTL to GDS |
| `make eco` | `make layout`, then the ECOs of releases 1.1 (`build/eco/`), 1.2 (`build/eco2/`), 1.3 (`build/eco3/`) and 1.4, the scan ECO (`build/eco4/`) |
| `make signoff` | `make eco`, the sign-off of both levels and the block's own checks, verdicts in `build/signoff/summary.txt` (`RELEASE=1.3`, `1.2`, `1.1` or `1.0` for the earlier ones, `RELEASE=2.4`, `2.3`, `2.2` or `2.1` for the 10 Gb/s grade; 2.4 adds the write-data, bus-input, full-basis power and hand-off checks) |
| `make g10` | the 10 Gb/s grade, both levels from its sources to GDS under `build/g10/` (release 2.1) or, with `RELEASE=2.2` or `2.3`, under `build/g22/` or `build/g23/`; `RELEASE=2.4` builds release 2.3's partition and its own top under `build/g24/` |
| `make trace-sram-data`, `trace-sram-bus`, `trace-sram-timed`, `trace-power-full` | with `RELEASE=2.4`, after the sign-off: the write-data class and gates, the SRAM bus inputs by the bound and by the timed replay, and the block power on the full basis (each `-fails` target runs the bad inputs) |
| `make g10-wdata-gate-proof`, `g10-bench` | with `RELEASE=2.4`: the write-data gates proved at the SRAM pins (and `-fails`), and every bench test at 0.800 ns on the gated sources |
| `make trace` | hold buffers of both levels by class, the host inputs' hold in flat timing, and the power by component with the nets that partitions drive (`RELEASE=2.1` or `2.2`, after the sign-off) |
| `make g10-function` | the 10 Gb/s sources' proofs, benches and mutants |
| `make g10-equiv-pc`, `g10-layout-same` | the placed 10 Gb/s partition against its RTL (`RELEASE=2.2` for release 2.2's), and the final DEFs of releases 2.1, 2.2 and 2.3 (`RELEASE=`) against runs r19, r21 and r22 |
| `make bench-periods`, `bench-guard-fails` | every testbench run at 0.889 and 0.800 ns on both grades' sources, and the reset guard on a copy without it |
| `make timing-plan-10g` | release 1.4 re-timed flat at 0.800 ns, by path class |
| `make handoff` | the hand-off views of both levels and the skew schedule in `build/handoff/`, each read back first (`RELEASE=2.4`, `2.3`, `2.2` or `2.1` for the 10 Gb/s grade) |
| `make timing-checks` | flat timing, skew schedule and budgets on release 1.0 |
| `make model` | the Murphi protocol models, 12 minutes at 8 threads (`make model-power-pulse-1.2-free`, 16 minutes, runs apart) |
| `make bench-late-sync`, `-eco2`, `-eco3` | the clear race under late synchronizers |
| `make fifo-mutants`, `-eco2`, `-eco3` | targeted mutants of the release 1.1, 1.2 and 1.3 host FIFO |
| `make unit-e8`, `make unit-e9` | the power-up starts that fail release 1.1 and 1.2 and pass the release after |
| `make clear-time` | the clear times of every release |
| `make formal-mutant`, `-eco3` | the sequential proofs of the release 1.0 and 1.3 host FIFO against their surviving mutants (about 15 and 33 minutes) |
| `make formal-sched-loaded` | the proof that the scheduler's loaded flag at 1 opens no slot at the top (2 minutes) |
| `bash .ci/run` | the CI run, on the 10 Gb/s grade's releases 2.3 and 2.4 (release 1.4's function sign-off and ECO runs are the make targets above) |

`build/` is the output folder and should be a link to a cache folder of your own.

## Tools

The project needs the machine's sign-off command `signoff`, and only SIGNOFF PASS counts as signed off. The tools for synthesis, placement and routing, simulation and equivalence are listed with their versions in `tools/README.rst`. OpenROAD, KLayout, Verilator, rumur (Debian package) and SymbiYosys with Yices do the rest.
