# ddic: DSI display driver with compressed frame memory

`ddic` is a MIPI DSI command-mode display driver for 480x320 RGB888 panels on
IHP SG13G2. A host bridge forwards four DSI byte lanes as 16 DDR pins with a
50 MHz byte clock. The chip decodes DCS memory writes, codes every 4x2 pixel
block 3:1 into a 64-bit word, keeps the frame in ten 2048x64 SRAM banks and
refreshes the panel at 60 Hz from an 86.4 MHz core clock. It is one flat
level with 75 pads, twelve SRAMs and about 77,000 cells.

![Routed layout of ddic, release 1.7, supply nets hidden](runs/final.png)

The design is **not signed off**. Release 1.7 is commit cdae301 (its
layout built from ecb7934, whose RTL, constraints and flow it keeps;
doc/release.rst, runs/r27); release 1.6 is commit fe8f1d4 (runs/r26, its
picture `runs/r26_final.png`), release 1.5 commit d11ccad (runs/r25,
`runs/r25_final.png`), release 1.4 commit 77dfbd8 (runs/r24,
`runs/r24_final.png`), release 1.3 commit ce7ccb2 (runs/r23,
`runs/r23_final.png`), release 1.2 commit b7f72ea (runs/r22,
`runs/r22_final.png`), release 1.1 commit 30cf260 (runs/r21,
`runs/r21_final.png`) and release 1.0 commit 2d3ce14 (runs/r18,
`runs/r18_final.png`). Release 1.7 mends a fault of the link side: after
a 0x2A whose command byte was damaged on the link, a burst that the link
ended before a window command's command byte, or a burst ended inside a
pending pixel line, the host's next writes, sent by its own rules, could
overflow the FIFO and lose a whole later window. `pkt` now discards pixels
after any burst cut inside a packet body, and after any DCS long write
other than a 0x2C or 0x3C that fails its CRC, as after an uncorrectable
header, until a 0x2A and a 0x2B have both been accepted and a 0x2C
follows. The cost is that the host's writes after such an error are lost
until it sends both window commands again. Release 1.6 did the same for a
0x2A or 0x2B lost to its CRC or cut short, release 1.5 moved the core
rings 5.0 um apart for the kit's TopMetal2 rule TM2.bR, and release 1.4
made `pkt` discard after an uncorrectable header. The outline is unchanged
(core 3523.68 x 3526.74 um, die 4277 x 4277 um). `make signoff` rebuilds
every stage to a routed, filled GDS, with an ECO stage and an ECO fix stage
on the routed database in the chain, runs the whole `signoff run` (four of
its tools at a time, the kit's extra DRC rules left out as at a release)
and then the project's own checks.

The whole run of release 1.7, on a new build folder (runs/r27), reads
**SIGNOFF OPEN** (`SIGNOFF OPEN ddic (not signed off): 29 passed; open: routing`): timing (setup +0.169 ns, hold +0.054 ns
in every mode and corner), electrical, crossings, clocks, antennas, IR
drop, power (`cell_power_mw` 18.861 mW, goal 19.2), the bench (8 of 8 runs),
the gate-level bench, coverage, mutants, the rtl comparison, DRC (with the
project's TopMetal2 deck), LVS, goals and faults pass. `make -j 2 handoff`
built all 13 views from it. Every own check passes on that layout (idle
13.9% of full-load cell power, limit 15%; IR drop 1.21% VSS at 1.25 times full
load, limit 2%; no TopMetal2 space marker). `signoff run --release` was
not run on 1.2 to 1.7. Release 1.1's whole run read SIGNOFF OPEN with only
routing open (27 passed), and its `--release` run `SIGNOFF FAIL ddic (not
signed off): 28 passed; failed: routing`, as for 1.0: a release run lets
no row stay pending, so the `tool:` routing row fails it.
Built again from the committed files on a new machine (34e4072, runs/r28),
release 1.7's layout came out the same: every flow figure, the ECO's
counts, the picture pixel for pixel, the sign-off figures and the own
checks. Its sign-off ran in two parts rather than one whole run: the part
of the sources read SIGNOFF PARTIAL with its 6 checks passed, and the
layout part SIGNOFF FAIL on `goals` alone, whose three bench goals found no
figure there because the bench ran in the other part. So the rebuild gives
no verdict of its own (runs/r28).

Open under its row in `signoff/pending`:

- routing, in every release: the bond pads' ports on TopMetal2, which the
  tool counts as nets above Metal5 (a `tool:` row, with `make
  signal-layers` standing in). `signoff` 1.6d still counts them:
  `signoff run --only routing` on the layout of 1.2 and the whole runs of
  1.3 to 1.7, and the run on 1.7 rebuilt (runs/r28), fail the item in the
  same way.

Listed misses:

- Mutant survivors that the fixed testbench does not catch: 3 of 30 and 3
  of 20, the same six as in 1.2 (runs/r22 to runs/r27).

Known issues:

- A burst that the link ends at a packet boundary or inside a packet
  header cannot be told from one that the host ended there, so it starts
  no discarding. When such a cut takes window commands with it, the host's
  later writes can still overflow the FIFO (DDIC interface, Headers and
  checks; reasoned, not run as a case).
- A 0x3C whose command byte is damaged into 0x2C (one bit) is taken as a
  0x2C: a pending upper line is flushed while the rest of the packet
  arrives at the peak, which the host's rules do not cover. The model
  refuses to write that case, since it cannot say which entries the FIFO
  drops (a probe by hand, runs/r27).
- The kit's own statement of TM2.bR, run by table on this machine's
  KLayout, does not flag two wide TopMetal2 lines too close; the project's
  deck (`scripts/tm2_wide_space.drc`) measures the rule instead (runs/r25).
- The memory unit benches (`tests/unit/mem`) are not in CI, and their
  Makefile needs `build/mem` made first.

Releases against each other, with the testbench unchanged (1.3, 1.4, 1.6 and 1.7 replaced its `errors` case, 1.7 the `windows` versions file that failed in 1.6; 1.5 added the `bist_fault` case beside it):

| Figure | Release 1.0 (2d3ce14, runs/r18) | Release 1.1 (30cf260, runs/r21) | Release 1.2 (b7f72ea, runs/r22) | Release 1.3 (ce7ccb2, runs/r23) | Release 1.4 (77dfbd8, runs/r24) | Release 1.5 (d11ccad, runs/r25) | Release 1.6 (fe8f1d4, runs/r26) | Release 1.7 (cdae301, runs/r27) |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict, whole run | SIGNOFF OPEN, open only routing (a `tool:` row) | SIGNOFF OPEN, 27 passed, open only routing (the `tool:` row) | SIGNOFF OPEN, 28 passed, open only routing (the `tool:` row) | SIGNOFF OPEN, 28 passed, open only routing (the `tool:` row) | SIGNOFF OPEN, 28 passed, open only routing (the `tool:` row) | SIGNOFF OPEN, 29 passed, open only routing (the `tool:` row) | SIGNOFF OPEN, 25 passed, open routing (the `tool:` row) and bench, gatesim, coverage, mutants (the locked `windows` case) | SIGNOFF OPEN, 29 passed, open only routing (the `tool:` row) |
| `signoff run --release` | FAIL on the `tool:` routing row only | FAIL on the `tool:` routing row only; 28 passed, record 20 of 20 | not run | not run | not run | not run | not run | not run |
| `cell_power_mw`, sign-off (goal of 1.1: at most 19.2 mW) | 21.38 mW | 18.767 mW | 18.975 mW | 18.898 mW | 19.021 mW | 19.026 mW | 18.874 mW | 18.861 mW |
| `power_mw` at typical, sign-off | 29.09 mW | 26.154 mW | 26.485 mW | 26.276 mW | 26.198 mW | 26.202 mW | 26.385 mW | 25.813 mW |
| Window full load, standard cells (`make power-workloads`) | 27.301 mW | 23.917 mW | 24.161 mW | 24.125 mW | 24.272 mW | 24.279 mW | 24.051 mW | 24.041 mW |
| Idle, partial load (limits 15%, 30%) | 13.0%, 13.8% | 13.7%, 14.4% | 14.2%, 14.8% | 13.4%, 14.0% | 13.4%, 14.1% | 13.5%, 14.1% | 13.9%, 14.5% | 13.9%, 14.5% |
| Full-load supply budget, per-access SRAMs (estimate) | 39.23 to 40.00 mW | 35.42 to 36.19 mW | 35.82 to 36.59 mW | 35.61 to 36.38 mW | 35.47 to 36.24 mW | 35.47 to 36.24 mW | 35.72 to 36.49 mW | 34.95 to 35.72 mW |
| Latest flop, core_clk at slow (`make clock-tree`; 1.1 limit 4.5 ns) | 4.950 ns | 3.434 ns (scan lockup latches 4.426 ns at their falling edge) | not measured | not measured | 3.493 ns (scan lockup latches 4.458 ns at their falling edge) | 3.487 ns (scan lockup latches 4.435 ns at their falling edge) | 4.331 ns (scan lockup latches 5.392 ns at their falling edge) | 3.620 ns (scan lockup latches 4.594 ns at their falling edge) |
| Tree cells (dummy loads), clock wire | 3,862 (980), 327 mm | 2,341 (0), 333 mm | not measured | not measured | 2,385 (0), 344 mm | 2,385 (0), 344 mm | 2,438 (0), 334 mm | 2,329 (0), 332 mm |
| ECO hold buffers, capacitance upsizes (1.1 limits 652, 519) | 1,304, 1,038 | 236 (ECO 204, fix stage 32), 131 and one SRAM output buffer | 296 (ECO 292, fix stage 4), 139 and 287 SRAM output buffers | 428 (ECO 418, fix stage 10), 150 and 275 SRAM output buffers | 233 (ECO 221, fix stage 12), 174 and 300 SRAM output buffers | 242 (ECO 229, fix stage 13), 176 and 295 SRAM output buffers | 241 (ECO 241, fix stage 0), 156 and 281 SRAM output buffers | 346 (ECO 346, fix stage 0), 125 and 297 SRAM output buffers |
| ECO legalisation | failed, then every cell freed | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked | every untouched cell locked, no retry, none unlocked |
| Setup / hold, every mode and corner | +0.332 / +0.065 ns | +0.048 / +0.064 ns | +0.233 / +0.095 ns | +0.217 / +0.080 ns | +0.294 / +0.074 ns | +0.174 / +0.080 ns | +0.297 / +0.002 ns | +0.169 / +0.054 ns |
| Hand-off views, worst clock to output slow / typ / fast | 13; 10.980 / 6.901 / 4.776 ns | 13; 9.616 / 6.035 / 4.163 ns | 13; 10.442 / 6.563 / 4.522 ns | 13; 9.890 / 6.153 / 4.270 ns | 13; 10.249 / 6.439 / 4.449 ns | 13; 10.288 / 6.460 / 4.460 ns | 13; 10.435 / 6.529 / 4.491 ns | 13; 9.848 / 6.140 / 4.216 ns |

The 1.1 candidate layout (94d7277, runs/r20) met the power targets but
failed the rtl comparison on constant lane index registers, fixed in
bf02a34 before this release. The targets table below gives each target's
latest result, 1.1's where the release run measured it.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It runs the model's tests, the pkt
unit bench, the damaged-header cases, the memory BIST case with stuck cells
and its bad inputs, and the bad input of the TopMetal2 space check (`make
ci-units`), the sign-off tool on the sources (`signoff run signoff/ddic.toml
--only lock,design,bench,mutants,coverage,faults`),
the flow through global placement with the floorplan check and its failing
self-test (`make ci-flow`), and the early sign-off on the placed database
(`signoff run signoff/ddic.toml --early build/ddic/place.odb`).

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Cell power at full load, sign-off (goal since 1.1) | at most 19.2 mW | 18.861 mW (1.6: 18.874 mW; 1.5: 19.026 mW; 1.4: 19.021 mW; 1.3: 18.898 mW; 1.2: 18.975 mW; 1.1: 18.767 mW; 1.0: 21.38 mW) | whole run of release 1.7, cdae301 (runs/r27); 1.6, fe8f1d4 (runs/r26) |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass; open only routing (a `tool:` row) | whole run of release 1.7, cdae301 (runs/r27); 1.6, fe8f1d4 (runs/r26); 1.5, d11ccad (runs/r25); 1.4, 77dfbd8 (runs/r24); 1.3, ce7ccb2 (runs/r23); 1.2, b7f72ea (runs/r22); 1.1, 30cf260 (runs/r21); 1.0, 2d3ce14 (runs/r18) |
| Link throughput | at least 66.0 Mpx/s | 66.17 Mpx/s | bench `full_load` in the release run, 2d3ce14 (runs/r18) |
| FIFO overflows at full load | 0 | 0 | bench `full_load` in the release run, 2d3ce14 (runs/r18) |
| FIFO overflows after a link error (an uncorrectable header, a window command lost to its CRC, a damaged command byte, or a burst cut inside a packet body), the host keeping its rules | 0 | 0 in each of the 43 chip-bench cases, whose pictures match the model. Among them are 8 of a 0x2A whose command byte is damaged and of bursts cut outside a window command, which all fail on the pkt of release 1.6 (OVF 255, 181 and 13 for the damaged command byte; 255, 255 and 13 for a cut before window commands; 178 and 174 for a cut inside a line that the host goes on with 0x3C); 5 of window commands lost to their CRC or cut short, which fail on the pkt of release 1.5 (OVF 0 to 255); and 6 of a damaged 0x2A after a narrow window and after a pending upper line, which fail on that of release 1.3 (OVF 13 to 191). Not covered: a burst cut at a packet boundary or inside a header, and a 0x3C damaged into 0x2C (Known issues) | `make damaged-headers`, `damaged-headers-cut`, `damaged-headers-lost`, `damaged-headers-release`, d68b673 (runs/r27) |
| Refresh latency | at most 12 core cycles from line start to the first pixel in the panel output registers, upper and lower lines | checked by an assertion in `refresh` at every line start of every bench run, which holds in all 8 bench runs and in the refresh unit bench (it fails on a copy with one more output stage and on one that reads before line start, runs/r22); the bench figure `refresh_latency_cycles`, 8, is the `pix_de` rise counted from the `pix_hs` fall, and no change of the design moves it | `make bench` and `-C tests/unit/mem refresh`, 8337f47 (runs/r22) |
| Bench runs | 8 of 8 pass | 8 of 8 (13 of 13 items; 1.6: 7 of 8, the `windows` versions file since replaced) | whole run of release 1.7, cdae301 (runs/r27) |
| BIST fail bits at the pins, stuck cells in bank 3 and line buffer A | each run flags exactly the failing SRAMs it tests; none after a run that leaves them out or after a core reset | pass; fails with no cell planted and on copies of `mbist` and `bank_slice` that clear the fail bits only when reset and a new run come together; the sign-off's `faults` check sees the `mbist` copy fail | `make bist-fault`, `bist-fault-fails`, d533894; `faults` in the whole run of release 1.5, d11ccad (runs/r25) |
| Mutants, all modules | at least 26 of 30 | 27 of 30 (1.6: not measured by the whole run, 27 of 30 on a copy; 1.0: 28 of 30) | whole run of release 1.7, cdae301 (runs/r27); runs/r02 |
| Mutants, control logic | at least 14 of 20 | 17 of 20 | whole run of release 1.7, cdae301 (runs/r27); runs/r02 |
| Line and branch coverage | at least 90% | 98.3%, 97.7% (1.6 on a copy: 98.1%, 97.4%) | whole run of release 1.7, cdae301 (runs/r27) |
| Constraints (early sign-off) | pass | sdc, constrained, exceptions pass | `signoff --early` on the placed database, e69ee2e |
| Bank ordering (Murphi) | no error | 4 of 4 runs, no error | `make model`, 5b264f3 |
| Setup at placement, func, slow | no worse than -0.58 ns | +0.164 ns | `make place`, e69ee2e |
| Hold at placement, func, slow (ideal clocks) | met after the tree | -0.397 ns at SRAM pins | `make place`, e69ee2e |
| Cells | about 32,000 planned | 78,461 synthesized, the sign-off's `synth_cells` (1.6: 79,269; 1.5: 79,366) | whole run of release 1.7, cdae301 (runs/r27) |
| Utilization after scan | 52% | core 3523.68 x 3526.74 um and die 4277 x 4277 um fixed at the RTL freeze (51.9% after scan); 52.8% after scan and repair | `make check`, 444f2c0 |
| Flops behind clock gates | at least 90%, unit and group level | 96.7% (8,936 of 9,242; unit 7,393, group 6,844; 1.0: 98.0%) | `make gating`, release 1.7, cdae301 (runs/r27) |
| Control outputs known after reset (Icarus, four-state) | no unknown | none unknown | `make xcheck`, 5ecbe87 |
| Scan shift through every chain | both chains shift a pattern at their traced length | both chains pass on the final netlist (traced lengths 4,528 and 4,527) | `make scan-sim`, release 1.7, cdae301 (runs/r27) |
| Global route overflow | 0 | 0 (13.2% of resources) | `make grt`, 1a02499 |
| Setup and hold after the tree (estimated, slow and fast) | met | +0.077 ns, +0.049 ns | `make cts`, 78b01d8 |
| Setup and hold at global route (estimated) | met | +0.195 ns, -0.402 ns on 201 endpoints | `make grt`, 1a02499 |
| Detailed route | no violation | 0 router violations after the ECO's new route; antenna nets after its diode rounds 125, 15, 4, 1, 1, 0 | `make eco` in the release run, 2d3ce14 (runs/r18) |
| Setup and hold after routing, all modes and corners | met | func setup -0.438 ns (slow); hold -0.322 / -0.218 / -0.196 ns (slow / typical / fast); shift hold -1.616 ns | `signoff run` at 3cb06ea (runs/r09) and d2e4b3c (runs/r11) |
| The same after one ECO round (first version of the stage) | met | setup -0.054 ns on 2 endpoints; hold -0.620 / -0.360 / -0.255 ns; shift hold -1.713 ns on 6 endpoints | `signoff run --only slack,clocks,electrical` at e7ddd79 (runs/r12) |
| After the ECO stage in the chain, on the new netlist | met | setup -0.119 ns at slow on 6 endpoints; hold -0.236 / -0.157 / -0.101 ns (slow / typical / fast) on 9 / 19 / 22 endpoints, every mode | whole `signoff run`, 782b5e9 on the cb004a5 layout (runs/r14) |
| After the ECO stage with 0.1 ns margins | met | setup met (+0.041 ns at slow); hold -0.070 / -0.065 / -0.049 ns on 1 / 1 / 3 endpoints, every mode (`u_slice6.rdata[2]` to a lane's scan input) | `signoff run --only` at bf5a3ea (runs/r15) |
| Setup and hold, every mode and corner (sign-off) | met | setup +0.169 ns, hold +0.054 ns (1.6: +0.297, +0.002 ns; 1.5: +0.174, +0.080 ns; 1.4: +0.294, +0.074 ns; 1.3: +0.217, +0.080 ns; 1.2: +0.233, +0.095 ns; 1.1: +0.048, +0.064 ns; 1.0: +0.332, +0.065 ns) | whole run of release 1.7, cdae301 (runs/r27); fe8f1d4 (runs/r26); d11ccad (runs/r25); 77dfbd8 (runs/r24); ce7ccb2 (runs/r23); b7f72ea (runs/r22); 30cf260 (runs/r21); 2d3ce14 (runs/r18) |
| Clock checks (port registers near the mean, clock-pin slew) | pass | pass (panel output registers within 0.5 ns of the core_clk mean at every corner) | release run, 2d3ce14 (runs/r18) |
| Electrical (slew, capacitance) | pass | pass, 28 of 28 items | whole run of release 1.7, cdae301 (runs/r27); 30cf260 (runs/r21) |
| Equivalence, gate-level bench, structure, crossings, constraints, macros, grid, parasitics, corners, goals | pass | pass; the gate-level bench 16 of 16 items (1.6: 14 of 16, the old `windows` versions file); crossings 8 of 8 (in 1.2 the check failed once on the routed database, a scan hop after a synchronizer, mended in the ECO fix stage, runs/r22) | whole run of release 1.7, cdae301 (runs/r27) |
| Final netlist against the RTL (`rtl`) | pass | pass, 7 of 7 items | whole run of release 1.7, cdae301 (runs/r27); 30cf260 (runs/r21) |
| Power, idle and partial load against full load (cells) | at most 15% and 30% | idle 13.9%, partial 14.5% (cells 24.041 mW; full load 32.074 mW with the SRAMs' Liberty power, 34.95 to 35.72 mW with their per-access estimate; 1.6: 13.9%, 14.5%, 24.051 mW) | `make power-workloads`, release 1.7, cdae301 (runs/r27); doc/power.rst gives 1.1's |
| Static IR drop | 2% at 1.25 times full-load power (1.6% at full load and in BIST) | 1.25 times full load: 0.57% VDD, 1.21% VSS; full load 0.46% and 0.97%; BIST 0.46% and 0.97%; sign-off `ir` 0.22% and 0.25% (1.6 at 1.25 times: 0.40%, 0.63%) | `make ir-bist` and whole run, release 1.7, cdae301 (runs/r27) |
| SRAM enables only on access | no enable without access | none in full_load, partial_load, idle | `make sram-enables`, release 1.7, cdae301 (runs/r27) |
| Full March, final netlist | pass | pass | `make march-netlist`, release 1.7, cdae301 (runs/r27) |
| DRC | clean | pass: main deck, density rules and the project's TopMetal2 deck (extra rules left out) | whole run of release 1.7, cdae301 (runs/r27) |
| TopMetal2 space beside a line wider than 5.0 um (the kit's recommended rule TM2.bR) | at least 5.0 um over a run of more than 50 um | no marker on the final GDS (411 TopMetal2 polygons, 257 wide parts); on the power grid of 1.4's flow 2 markers, the rings 4.0 um apart | `make tm2-wide-space` and the whole run's drc, release 1.7, cdae301 (runs/r27); runs/r25 |
| LVS | match | match, 25 of 25 items (kit's pads and SRAMs as black boxes) | whole run of release 1.7, cdae301 (runs/r27) |
| Routing (router's checker, layers) | no marker; signals up to Metal5 | no router marker; top_layer names the 59 bond pads' ports on TopMetal2 (a `tool:` row); own check: every routed regular net on Metal1 to Metal5 | whole run of release 1.7, cdae301 (runs/r27), and `make signal-layers` (105,333 nets, none above Metal5) |
| Antenna | ratio at most 200 | pass | release run, 2d3ce14 (runs/r18) |

Open items stand in `signoff/pending`; `runs/README.rst`
keeps the run table and a record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (pads, packets, registers, requests that meet), `integration.rst` (supplies, clocks, resets, board, test modes), `pads.rst` (pad list, generated), `design_review.rst`, `release.rst` (releases 1.0 to 1.7) |
| `rtl/` | SystemVerilog, one module per file; `ddic.sv` is the pad level |
| `model/` | Python reference model and case generator; Murphi models of bank ordering |
| `tb/`, `tests/` | top-level testbench, generated cases (`tests/cases`), unit benches (`tests/unit`), faults for the sign-off's `faults` check (`tests/faults`) |
| `constraints/` | one SDC per mode: `func`, `shift`, `bist` |
| `flow/`, `scripts/` | Tcl flow on Yosys and OpenROAD, floorplan check, own checks and the TopMetal2 space deck |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |

## Tools

The build uses the tools installed on the chip machine and the IHP SG13G2 PDK
in `$PDK_ROOT`: Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off and is not part of this repository. `make model` also
needs rumur (Debian package `rumur`), which it installs when missing.

| Command | What it does |
|---|---|
| `make synth floorplan scan pdn place cts grt route final` | flow stages, each saving `build/ddic/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make eco` | ECO on the routed database (`flow/eco.tcl`, two sessions): clock fanout, leaf buffers, link port clock, panel output registers near the core_clk mean, SRAM output buffers, electrical (drivers near their capacitance limit upsized, one-size gates' loads split behind buffers that stand beside the driver where the line to the loads crosses an SRAM, upsizing for slew, repeaters on long critical nets of weak drivers), setup and hold at three corners on extracted wires with shift-mode port hold, a new route |
| `make eco_fix` | last fixes on the ECO's routed database (`flow/eco_fix.tcl`): pins over their slew or capacitance limit (pads left out), setup and hold at three corners with 0.1 and 0.05 ns margins, only new and resized cells legalised, and only their nets and the nets at SRAM and pad pins routed again (the router stops on the other wires at those pins, DRT-1010); a database that meets all of these is saved unchanged; `final` reads its database |
| `make build/ddic/final.gds` | GDS of the routed design with the seal ring and fill (`flow/gds.py`) |
| `make signoff` | flow to GDS, then the whole `signoff run` (`-j 4`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, which the `record` check compares with) and after it the project's own checks; any verdict but ERROR is reported |
| `make check` | floorplan and scan target check on the placed database |
| `make gating`, `make xcheck`, `make scan-sim` | clock-gating share on the placed database; four-state reset simulation in Icarus; scan shift through both chains of the final netlist (`SCAN_STAGE=place` for the placed one) |
| `make signal-layers` | routed wires and vias of every regular net in the final DEF on Metal1 to Metal5 (ports and supplies left out); it stands in for the routing check's `top_layer` item, which counts the bond pads' ports (`make signal-layers-fails` shows it failing on an altered DEF) |
| `make -f mk/bench.mk cases bench` | regenerate the bench cases from the model (all sixteen files come out equal to the locked ones) and run the bench |
| `make damaged-headers`, `make damaged-headers-fails` | 43 chip-bench cases of link errors, written by `model/damaged_cases.py` into `build/damaged`, each ending with OVF and STATUS read back: 30 of uncorrectable headers, 5 of window commands lost to their CRC or cut short, 3 of a 0x2A whose command byte is damaged and 5 of bursts cut elsewhere than after a window command's command byte; the second shows 38 of them failing on a copy of `pkt` that never starts the discarding. From the git history, `make damaged-headers-cut` fails unless the 8 cases of a damaged command byte or such a cut fail on the pkt of release 1.6 (312a772), `make damaged-headers-lost` unless the 10 cases named `crc_` or `cut_` fail on that of release 1.5 (d11ccad), `make damaged-headers-release` unless the 6 cases of damaged window commands fail on that of release 1.3 (ce7ccb2), and `make damaged-headers-before` records the table on that of release 1.2 (cfc6c73) |
| `make bist-fault`, `make bist-fault-fails` | chip-bench case of memory BIST (`model/bist_fault_cases.py`, in `build/bistfault`) on the stand-in SRAMs of `tests/unit/mem/sram_stuck.sv`, with one stuck cell planted by plusarg in bank 3 and one in line buffer A: BIST_STAT, read over the ring, must flag exactly those two after each run that tests them and neither after a run that leaves them out or after a core reset; the second shows it failing with no cell planted and on copies of `mbist` and `bank_slice` whose fail bits are cleared only when reset and a new run come together. The sign-off's `faults` check plants that change of `mbist` (`tests/faults/mbist_clear.patch`) and needs `make bist-fault` to fail |
| `make tm2-wide-space`, `make tm2-wide-space-fails` | the kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) on the final GDS, by `scripts/tm2_wide_space.drc`, which the sign-off's drc also runs as an own deck; the kit's deck run by table does not flag two 10 um lines 4.0 um apart on this machine's KLayout. The second shows the script flagging the one bad pair of a three-pair test GDS |
| `make -C tests/unit/link pkt`, `pkt-fails`, `pkt-before` | packet unit bench against its Python reference, random bursts (damaged command bytes among them) and 21 directed cases of damaged headers, lost window commands and cut bursts; the second shows 14 altered copies of `pkt` failing, the third the pkt of release 1.3 (or of 1.5 with `RELEASE_BEFORE=d11ccad`, of 1.6 with `RELEASE_BEFORE=312a772`) |
| `make model` | Murphi models of bank ordering (outside CI) |
| `make picture picture-final` | scaled placement and routed pictures for `runs/` |
| `make power-workloads`, `make ir-bist` | standard-cell, SRAM and pad power of the three workloads on the final netlist; static IR drop at full load, at 1.25 times full load and in BIST |
| `make power-breakdown` | standard-cell power of each workload by class (tree buffers, gates, delay cells, flops, logic) and by unit, with the flops by clock source |
| `make clock-tree`, `make clock-tree-fails` | table of the core_clk tree of `TREE_FROM` (final by default): arrival by class of sink at slow and typical, levels, cells by master and level, wire by layer, capacitance, and with `TREE_WORKLOADS` its power above and below the gates; the second shows a cut root net and a SAIF of one net refused |
| `make worst-paths`, `make worst-paths-fails` | worst setup and hold path of each mode at the slow and fast corner on extracted parasitics of `PATHS_FROM` (final by default), in `build/paths/<stage>/worst_paths.txt` with a short excerpt; the second shows a placed database refused |
| `make hold-fall`, `make hold-fall-fails` | hold slack of every register data pin at global route (placement estimate) and at the route (the ECO's extraction before its edits) of `FALL_BUILD`, and the fall between them by unit with the margin that HOLD MARGINS in `flow/session.tcl` takes from it; the second shows two lists with no pin in common refused |
| `make pads-doc`, `make pads-doc-check` | write `doc/pads.rst` from the final database, or compare the committed one with a fresh copy |

The tree and ECO stages read `/opt/signoff/sdc.tcl`, which the `signoff`
command installs, for the clock arrivals that the branch balance and the link
port registers are set by.

## Hand-off views

`make -j 2 handoff` writes the views of the chip for its integration into
`build/handoff/`, from `final.odb` and `final.gds` in `build/ddic` or in the
folder that `HANDOFF_FROM` names. It runs no flow stage and stops when either
file is missing. The views are built, never committed.

| File | Contents |
|---|---|
| `ddic.gds` | the flow's GDS with seal ring and fill, read back for the EdgeSeal and seal ring layers and for fill on Activ, GatPoly and every metal |
| `ddic.lef` | abstract of the die; the ports are the bond pads on TopMetal2 |
| `ddic.v` | netlist without fill, pad fillers, corners, bond pads and supply pads, and without supply pins; antenna diodes stay, since the SPEF names their pins |
| `ddic_phys.v` | netlist of every instance, with supply pins |
| `ddic_slow.spef`, `ddic_typ.spef`, `ddic_fast.spef` | OpenRCX with the kit's rules, capacitance 1.12, 1 and 0.88 times nominal, as in the ECO stage |
| `ddic_slow.lib`, `ddic_typ.lib`, `ddic_fast.lib` | timing models in the func mode with propagated clocks, at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C |
| `ddic_func.sdc`, `ddic_shift.sdc`, `ddic_bist.sdc` | each mode's constraints as read on the final database with propagated clocks, written out by the timer |
| `MANIFEST.txt` | size and SHA-256 of each view, and the database and GDS it came from |

Each timing model is written in a session of its own, with only that corner's
cells, pads, SRAMs and SPEF loaded. pix_clk appears in the models as a
core_clk clock-to-output arc, on which the board defines the forwarded clock.
With the antenna diodes left out of `ddic.v`, OpenSTA lost most of the wire
capacitance of their nets and read hold at -0.281 ns where the database reads
-0.070 ns (at 04b99e2 on the layout of bf5a3ea), so the diodes stay in it.
In the release run (2d3ce14) `make -j 2 handoff` built all 13 views; the
worst clock to output is 10.980 / 6.901 / 4.776 ns at slow /
typical / fast, into the 15 pF of `te` (runs/r18).
`make handoff-fails` shows the checks failing on a source folder without
`final.gds`, an empty Liberty, a driving cell on `core_clk` and a GDS without
seal ring and fill.
