# Clapboard-SCB

Clapboard-SCB is the framebuffer-fetch dependency tracker of one shader cluster of an automotive cockpit GPU. It takes 4x4 pixel blocks from the rasterizer on four request lanes, gives each an in-order tag, looks up the youngest pending writer of the same block in a banked scoreboard, and either dispatches the block to the warp scheduler or parks it in a wait pool until that writer retires. Completions from the shader array retire tags, and blocks are released in tag order to the tile buffer. The block is closed flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 5% OCV and a 7% aging derate on setup, with eight `fakeregfile_64x64` macros.

![Routed layout, run P (release 1.3)](runs/route_layout_run_p.png)

**Status: not signed off.** Release 1.3 is made from **run P**, one `make signoff` at 6aa805a in a clean checkout with an empty build folder and an empty home folder ("Run P" in the run record). Its verdict is **`SIGNOFF OPEN`**, 27 passed, with electrical open on its row of `signoff/pending` at 7a479b2 (8 pins up to 0.1035 ns at SS and SS_aged). The latest full run is **run Q**, one `make signoff` at 2d8d72d in the same way ("Run Q"). Its verdict is **`SIGNOFF FAIL`**, 27 passed, failed: electrical. The electrical row had been taken out of `signoff/pending` before the run, in the hope that the run's changes would clear the misses, and run Q missed on 19 other pins up to 0.1233 ns. After the run the row went back, restated from run Q. In both runs setup and hold are met in every mode and corner on the extracted routed design: run Q +11.6 ps setup at SS_aged and +7.5 ps hold at FF, run P +6.4 and +8.2. Routing ended with no marker, and DRC, LVS, IR drop, clocks and every other sign-off check but electrical passed. What is open: the slew limit, and the own clock-layer check (93 of 100 nets in run Q, 88 in run P), mostly by pin-access jogs of up to 2 um and on a few nets by long runs below M6. Release 1.2 was run O (94fbaec, 33 slew misses up to 0.126 ns), release 1.1 run N (5638bc5, setup -30.2 ps and 285 slew misses), release 1.0 run I (f5f4baf, `SIGNOFF FAIL`).

## Targets

Figures are from run O ("Run O" in the run record), one `make signoff` at 94fbaec, run P ("Run P"), at 6aa805a, and run Q ("Run Q"), at 2d8d72d. Runs I, J and N are in the run record. Bold figures miss.

| Target | Limit | Run O (release 1.2) | Run P (release 1.3) | Run Q | Check |
|---|---|---|---|---|---|
| Lookups per clock, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Request register to `dsp_valid`, hazard-free | at most 6 edges | 4 | 4 | 4 | bench |
| Lines and branches covered | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | coverage |
| Mutants caught, drawn and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| Die area | at most 22,143.4 um2 | 22,143.4 um2 (182.250 x 121.500 um) | the same | the same | goals |
| Setup, extracted | 0 ps in every mode and corner | +9.0 ps at SS_aged, +63.2 at SS, +229.2 at TT, +316.4 at FF (func and capture); shift +6.30 ns | +6.4 ps at SS_aged, +67.2 at SS, +237.0 at TT, +326.9 at FF (func and capture); shift +6.30 ns | +11.6 ps at SS_aged, +78.9 at SS, +244.8 at TT, +329.4 at FF (func and capture); shift +6.32 ns | slack |
| Hold, extracted | 0 ps | +8.1 ps (FF) | +8.2 ps (FF) | +7.5 ps (FF) | slack |
| Max transition 100 ps data, 60 ps clock; capacitance; fanout 24 | met | **33 pins over at SS, up to 0.126 ns** (7 of them `scan_out` ports) | **8 pins over at SS, up to 0.1035 ns** (none at TT or FF); capacitance and fanout met | **19 pins over at SS, up to 0.1233 ns** (6 at TT and FF); capacitance and fanout met | electrical |
| Clock slew at every pin of the tree | at most 60 ps | 52.5 ps at SS and SS_aged, at `clock_leaf_173/A` | 51.7 ps at SS and SS_aged, at `clock_node_1/A` | 52.5 ps at SS and SS_aged, at `clock_node_1/A` | `make check-clock-slew` |
| Insertion delay, skew at SS_aged | 350 ps, 80 ps | 297.2 ps, 47.4 ps | 301.3 ps, 53.1 ps | 300.9 ps, 52.6 ps | `make check-clock-tree` |
| Clock nets above the leaves on M6 and M7 | met | **90 of 99 nets** | **88 of 100 nets** | **93 of 100 nets** | `make check-clock-layers` |
| Static IR drop per rail | at most 2.5% | 1.52% (10.6 mV) | 1.53% (10.7 mV) | 1.52% (10.7 mV) | ir |
| Router markers, deck markers | none | 0, 0 | 0, 0 | 0, 0 | routing, drc |
| LVS | clean | clean | clean | clean | lvs |
| SLVT share | at most 28% | 7.57% | 8.08% | 7.58% | `make check-slvt-share` |
| Utilization, placed cells over the core | 54% at the start | 57.86% placed | 57.86% placed | 57.86% placed | `make check-utilization` |
| Scan chains shift in the netlist | 16 chains, right length | 16 of 16 | 16 of 16 | 16 of 16 | `make check-scan-shift` |
| No unknown control output after reset | met | met for `req_ready`, `dsp_valid`, `rel_valid` and `scan_out` | the same | the same | `make check-four-state` |
| Power on the workload | reported | 76.2 mW | 76.3 mW | 76.2 mW | power |
| Cells | 96,000 ceiling, 48,000 planned | 81,481 placed at the end | 81,607 placed at the end | 81,583 placed at the end | size |

## Closed and open

Closed in run P, at 6aa805a: setup and hold in every mode and corner, clock slew, routing, DRC, LVS, parasitics and IR drop, the die area, insertion delay and skew, the scan chains, the four-state check and every other check in the table that is not in bold in run P's column. Setup and clock slew had been missed by runs G to N; they closed in run O with the scan enable tree rebuilt by location after global placement and after the clock gates are cloned (63bdc10, 8d36be6) and the clock top with each centre buffer in its own quarter (14ead64). The trunk-rule buffers are kept 0.81 um clear of the M6 power straps (94fbaec). Run P added a repeater halfway along the wire of every output port more than 60 um from its driver (7b56760), which cleared every port that run O had over the slew limit, and slew swaps to SLVT in the ECO stage (6aa805a). The RTL changed once after the freeze (b58afc3): each pool entry's clock gate now opens on a registered pick, because run G's timing report showed stage D's late decision reaching about 18 clones of each gate. The change is in the design review's table of changes after the freeze. The outline is fixed as `FIXED_CORE_SIZE` in `flow/config.mk`: core 177.930 x 117.180 um, die 182.250 x 121.500 um.

Run Q, at 2d8d72d, kept every one of those closed, with setup at +11.6 ps at SS_aged and hold at +7.5 ps at FF. Its three changes cleared every pin that run P had over the slew limit, and every output port. They are repair_design and a setup repair after the first hold pass at global route, a repeater every 60 um on long port wires, and ECO swaps of the drivers' drivers (2502fc3).

Open, each with its figure from run Q and its cause in `signoff/pending`:

- Slew on 19 pins of 6 nets at SS and SS_aged in run Q, up to 0.1233 ns, and 6 at TT and FF. These are the data nets of six repair buffers from the placement stage, whose loads sit 19 to 54 um away. None of them missed in run P, which had 8 pins up to 0.1035 ns on other nets. Every driver is SLVT, after the ECO stage swapped 13 cells to SLVT. What is left for these nets is a larger driver or a repeater, and both need a new route.
  - Both runs' ECO stages started from 29 misses on the routed design.
  - Traced on run N's database, such misses were nets whose detailed routes detoured to two or two and a half times their global routes ("Run N's slew misses traced"). Run Q's six nets were not traced that way; their routed wire is 1.4 to 1.9 times the half perimeter of their pins. Which nets miss changed from run P's route to run Q's.
- Clock layers: 93 of the 100 clock nets from the port to the groups have wire off M6 and M7 more than 0.5 um from a pin (run P: 88).
  - Most of it is the router's access to the M1 pins of leaf buffers and clock gates, within 2 um of a pin ("Clock layers on the experiment's route").
  - A few group nets also run for 17 to 88 um below M6. Their guides leave M6 and M7 after the incremental routes of the global-route stage, or, for nets that drive clock gates, in any route ("Clock trunk nets and the global router, on run P's global route").
  - Moving those guides to M6 and M7 ended the long runs in a probe, but left 87 nets over ("Clock trunk guides on M6 and M7, on run P's global route").
  - The check keeps its 0.5 um reach.
- The ECO stage's hold repair and larger drivers after routing still need new or larger cells and a new route. An incremental route of a few nets ran out of memory in every test. A new route of the whole design from its guides, after a repair of 7 cells on run Q's routed database, fitted in memory (17.9 GB) but had not converged after 19 rounds (250 markers) and was stopped ("Slew repair with a new route of the whole design, on run Q's routed database").

Electrical and clock layers have each been attempted by at least three full runs (G, I, J, L, M, N, O, P, Q), each with a different fix at its cause. Next: a slew repair after routing whose new route converges (the route of the whole design from its guides did not within 19 rounds), or slew margins before routing that cover the nets that miss after it; for the clock layers, the guides of the trunk nets on M6 and M7 together with pin access that stays within the check's reach.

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

This runs `signoff run signoff/clapboard.toml --only lock,design,bench,coverage,mutants`, the bad-input tests of the kit additions, the floorplan check, the metal-free ECO's guard on good and bad changes, the own checks and the views' read-back, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and the floorplan check. CI calls it from `.ci/run`. One whole `.ci/run` from a fresh clone with an empty home folder took 1,208 s at 92f8cc5 (with nothing else running), 1,435 s at fa1d08c (at the lowest priority, beside two probes at 4 and 7 threads), 1,219 s at 2502fc3 (at the lowest priority, beside run Q's synthesis and placement at 11 threads), 1,481 s at 7a479b2 (at the lowest priority, beside a sign-off run at 8 threads), 2,212 s at 5149b4d (at the lowest priority, beside run P's tree step at 11 threads), 1,818 s at d374b69 (at the lowest priority, with only short analysis sessions beside it), 1,930 s at f26a9cd (at the lowest priority, beside run O at 11 threads and an experiment at 4), 1,697 s at d56384c and 1,906 s at 942b8e0 (both at the lowest priority, beside a detailed route at 11 threads), 1,342 s at 485c848 (at the lowest priority, beside run N at 11 threads and an experiment at 4), 1,368 s at b5f65bf (at the lowest priority, beside the experiments after run M), 1,559 s at 18230c8 and 1,331 s at 221231d (both at the lowest priority, beside run L at 14 threads), 1,617 s at 0bcc6b1 (at the lowest priority, beside run K's detailed route at 14 threads), 1,316 s at d933980 (with a sign-off run at 10 threads beside it) and 1,446 s at 320d70d, which is over the 20-minute aim. Bench, coverage and mutants take about 6 minutes of it, and synthesis and global placement most of the rest.

`make signoff` builds everything from synthesis to the GDS (`make final`), runs the whole sign-off in every mode and corner, then the own checks, and writes the aged setup report, the clock tree report and the clock-layer report under `build/reports/`. It fails when sign-off fails or an own check misses. It took 10,085 s in run I at 14 threads, 16,766 s in run M, 16,682 s in run N, 16,228 s in run O, 17,883 s in run P and 10,669 s in run Q at 11 threads (run Q: synthesis to placement 19 minutes, tree step 42, global route 33, detailed route 49, the ECO stage and finish 9, sign-off about 17, own checks and reports about 6; run P ran beside CI and analysis sessions and took 28, 76, 76, 70, 12, 19 and 8). `make views` then writes the hand-off views under `build/views/` (about 10 minutes), and `make views-test` reads each one back. Other targets: `make kit`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make own-checks`, `make reports`, `make model`.

The own checks cover what the specification asks and sign-off does not measure: clock slew at every pin of the tree in each corner and mode, insertion delay and skew, clock layers, SLVT share, utilization, a four-state simulation after reset, and a scan shift simulation of every chain. Each has a bad input under `tests/cases/` that it must fail on (`make own-checks-test`).
