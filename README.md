# Clapboard-SCB

Clapboard-SCB is the framebuffer-fetch dependency tracker of one shader cluster of an automotive cockpit GPU. It takes 4x4 pixel blocks from the rasterizer on four request lanes, gives each an in-order tag, looks up the youngest pending writer of the same block in a banked scoreboard, and either dispatches the block to the warp scheduler or parks it in a wait pool until that writer retires. Completions from the shader array retire tags, and blocks are released in tag order to the tile buffer. The block is closed flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 5% OCV and a 7% aging derate on setup, with eight `fakeregfile_64x64` macros.

![Routed layout, run N (release 1.1)](runs/route_layout_run_n.png)

**Status: not signed off.** Release 1.1 is made from **run N**, one `make signoff` at 5638bc5 in a clean checkout with an empty build folder and an empty home folder: its verdict is **`SIGNOFF OPEN`**, 26 passed, with slack and electrical open on their `signoff/pending` rows, and routing, DRC, LVS, parasitics, IR drop, clocks and every other check passed ("Run N" in the run record). Release 1.0 was run I (f5f4baf, `SIGNOFF FAIL`). Run N's router finished with no marker after 22 rounds, and its ECO stage, corrected after run M had lost the wires of the nets on the cells it swapped (b5f65bf), kept every wire. What is open: setup at SS_aged (-30.2 ps on 26 endpoints), the slew limit on 285 pins, and two own checks, clock slew (68.2 ps against 60) and clock layers. After run N the flow changed at its cause in the pool's densest spot: the scan enable tree is rebuilt by location after global placement and after the clock gates are cloned (63bdc10). Together with the clock top that puts each centre buffer in its own quarter (back at HEAD), it took that spot from 87.6% to 77.7% cell cover and the closing setup estimate after global routing from -41.4 to +3.4 ps. The detailed route ended with one marker, on the root's clock net (run M's route: none, after many more markers on the way) ("Scan enable tree by location"). No full run has used these two changes yet.

## Targets

Figures are from run I (the run record "Run I: closing run" under `runs/`), at commit f5f4baf, from run J ("Run J: sign-off excerpts"), at a0358e2 up to global routing and 7512f81 after it, and from run N ("Run N"), one `make signoff` at 5638bc5. Bold figures miss.

| Target | Limit | Run I (release 1.0) | Run J | Run N (release 1.1) | Check |
|---|---|---|---|---|---|
| Lookups per clock, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Request register to `dsp_valid`, hazard-free | at most 6 edges | 4 | 4 | 4 | bench |
| Lines and branches covered | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | coverage |
| Mutants caught, drawn and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| Die area | at most 22,143.4 um2 | 22,143.4 um2 (182.250 x 121.500 um) | the same | the same | goals |
| Setup, extracted | 0 ps in every mode and corner | **-72.5 ps at SS_aged**, **-1.6 at SS**, +195.0 at TT, +289.3 at FF (func and capture); shift +6.26 ns | **-25.0 ps at SS_aged** (53 endpoints), +43.5 at SS, +217 at TT, +313 at FF | **-30.2 ps at SS_aged** (26 endpoints), +39.9 at SS, +214.6 at TT, +303.6 at FF; shift +6.29 ns | slack |
| Hold, extracted | 0 ps | +5.9 ps worst (FF) | **-4.6 ps at FF** (9 endpoints) | +5.7 ps (FF) | slack |
| Max transition 100 ps data, 60 ps clock; capacitance; fanout 24 | met | **13,313 pins over at SS, up to 0.92 ns** (scan enables); capacitance and fanout met | **1,666 pins over at SS, up to 0.245 ns** (data nets, `scan_out`); capacitance and fanout met | **285 pins over at SS, up to 0.196 ns**; capacitance and fanout met | electrical |
| Clock slew at every pin of the tree | at most 60 ps | **106.8 ps** at SS and SS_aged, at one node's input | **87.7 ps** at SS and SS_aged, at the same node's input | **68.2 ps** at SS_aged, at `clock_node_0/A` | `make check-clock-slew` |
| Insertion delay, skew at SS_aged | 350 ps, 80 ps | 320.3 ps, 75.5 ps (8,573 sinks with the macros' clock pins) | 304.9 ps, 74.8 ps | 283.7 ps, 49.7 ps | `make check-clock-tree` |
| Clock nets above the leaves on M6 and M7 | met | **79 of 88 nets** with wire below M6 | **82 of 88 nets** | **92 of 103 nets** | `make check-clock-layers` |
| Static IR drop per rail | at most 2.5% | 1.52% (10.6 mV) | 1.52% (10.6 mV) | 1.71% (11.9 mV) | ir |
| Router markers, deck markers | none | 0, 0 | **8**, 0 | 0, 0 | routing, drc |
| LVS | clean | clean | clean | clean | lvs |
| SLVT share | at most 28% | 2.68% | 3.75% | 8.44% | `make check-slvt-share` |
| Utilization, placed cells over the core | 54% at the start | 57.86% placed, 61.2% final | 57.86% placed | 57.86% placed | `make check-utilization` |
| Scan chains shift in the netlist | 16 chains, right length | 16 of 16, 534 or 535 flops | the same | 16 of 16 | `make check-scan-shift` |
| No unknown control output after reset | met | met for `req_ready`, `dsp_valid`, `rel_valid` and `scan_out` | the same | the same | `make check-four-state` |
| Power on the workload | reported | 75.5 mW (register files 49.5 mW) | 75.7 mW | 76.6 mW | power |
| Cells | 96,000 ceiling, 48,000 planned | 77,807 placed (65,978 synthesized) | 65,978 synthesized | 82,668 placed at the end | size |

## Closed and open

Closed in run N, at 5638bc5: routing, DRC, LVS, parasitics and IR drop, hold, the die area, insertion delay and skew, the scan chains, the four-state check and every other check in the table that is not in bold in run N's column. Run I had closed routing, DRC, LVS, IR drop and hold too. The RTL changed once after the freeze (b58afc3): each pool entry's clock gate now opens on a registered pick, because run G's timing report showed stage D's late decision reaching about 18 clones of each gate. The change is in the design review's table of changes after the freeze. The outline is fixed as `FIXED_CORE_SIZE` in `flow/config.mk`: core 177.930 x 117.180 um, die 182.250 x 121.500 um.

Open, each with its figure from run N and its cause in `signoff/pending`:

- Setup at SS_aged: -30.2 ps on 26 endpoints in func and capture (SS +39.9 ps, TT +214.6, FF +303.6; hold met, +5.7 ps at FF). Every failing path starts at register file bank 0's `rdata_out[35]` and ends at bank 2's or 3's write data or a bypass record flop. Bank 0's read clock arrives late, under the west quarter's far node (`clock_node_0`), 105 um from the centre buffers.
- Slew on 285 pins at SS, up to 0.196 ns, on nets driven mostly by placement-repair buffers (`BUFx2` to `BUFx10`) whose routes in the pool run 80 to 170 um, about twice their pins' span.
- Clock slew: 68.2 ps at `clock_node_0/A` (limit 60), from the same long branch.
- Clock layers: 92 of 103 nets above the leaves have wire off M6 and M7 away from their pins. In run L's tree, 63 of the 75 group nets drive clock gates. The global router keeps the clock layers only for clock nets that clock no register, and a gate's clock pin counts as a register clock, so those nets are routed as signals. The other failing nets have 1 to 6 um on M2 to M5, just beyond the check's 0.5 um reach of a pin.
- The ECO stage's hold and slew repair after routing still need new or larger cells and an incremental route, which ran out of memory in every test.

Setup, electrical, clock slew and clock layers have each been attempted by at least three full runs (G, I, J, L, M, N), each with a different fix at its cause. The flow at HEAD differs from run N's in two changes, judged together up to eight rounds of detailed routing but in no full run. The scan enable tree is rebuilt by location, which relieves the pool's densest spot, where run N's slew misses and setup-critical buffers sit. The clock top puts each centre buffer in its own quarter, which addresses clock slew and the late launch of bank 0. With both, the route had 114 markers after round 7 (run M: 596). It ended its 30 rounds in 67 minutes with one marker: an M6 spacing marker between a VDD strap and the root buffer's wide clock net, near the root, away from the pool. The next step is to clear that marker at its cause, then run one `make signoff` from a clean checkout, about 4 hours 40 minutes at 11 threads.

## Repository

| Folder | Contents |
|---|---|---|
| `doc/` | The specification, the interface description, the design review, the integration notes, the release note |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` holds the macro's behavioural model |
| `tb/`, `model/` | Self-checking testbench and its reference model |
| `protocol/` | Murphi models of the protocol (`make model`, outside CI) |
| `constraints/` | SDC by mode: `func`, `capture`, `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/kit/` | Kit additions: capped transition limits and derate settings over the installed ASAP7 kit |
| `scripts/checks/` | The project's own checks of the targets that sign-off does not measure |
| `scripts/views/` | Hand-off views and their read-back test |
| `scripts/reports/` | The aged setup report |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run records, report excerpts and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, and rumur (Debian package, for `make model` only). Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

This runs `signoff run signoff/clapboard.toml --only lock,design,bench,coverage,mutants`, the bad-input tests of the kit additions, the floorplan check, the metal-free ECO's guard on good and bad changes, the own checks and the views' read-back, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and the floorplan check. CI calls it from `.ci/run`. One whole `.ci/run` from a fresh clone with an empty home folder took 1,697 s at d56384c and 1,906 s at 942b8e0 (both at the lowest priority, beside a detailed route at 11 threads), 1,342 s at 485c848 (at the lowest priority, beside run N at 11 threads and an experiment at 4), 1,368 s at b5f65bf (at the lowest priority, beside the experiments after run M), 1,559 s at 18230c8 and 1,331 s at 221231d (both at the lowest priority, beside run L at 14 threads), 1,617 s at 0bcc6b1 (at the lowest priority, beside run K's detailed route at 14 threads), 1,316 s at d933980 (with a sign-off run at 10 threads beside it) and 1,446 s at 320d70d, which is over the 20-minute aim. Bench, coverage and mutants take about 6 minutes of it, and synthesis and global placement most of the rest.

`make signoff` builds everything from synthesis to the GDS (`make final`), runs the whole sign-off in every mode and corner, then the own checks, and writes the aged setup report, the clock tree report and the clock-layer report under `build/reports/`. It fails when sign-off fails or an own check misses. It took 10,085 s in run I at 14 threads, 16,766 s in run M and 16,682 s in run N at 11 threads (run N: synthesis to placement 21 minutes, tree step 44, global route 61, detailed route 105, the ECO stage and finish 12, sign-off, own checks and reports 33). `make views` then writes the hand-off views under `build/views/` (about 8 minutes), and `make views-test` reads each one back. Other targets: `make kit`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make own-checks`, `make reports`, `make model`.

The own checks cover what the specification asks and sign-off does not measure: clock slew at every pin of the tree in each corner and mode, insertion delay and skew, clock layers, SLVT share, utilization, a four-state simulation after reset, and a scan shift simulation of every chain. Each has a bad input under `tests/cases/` that it must fail on (`make own-checks-test`).
