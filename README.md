# Clapboard-SCB

Clapboard-SCB is the framebuffer-fetch dependency tracker of one shader cluster of an automotive cockpit GPU. It takes 4x4 pixel blocks from the rasterizer on four request lanes, gives each an in-order tag, looks up the youngest pending writer of the same block in a banked scoreboard, and either dispatches the block to the warp scheduler or parks it in a wait pool until that writer retires. Completions from the shader array retire tags, and blocks are released in tag order to the tile buffer. The block is closed flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 5% OCV and a 7% aging derate on setup, with eight `fakeregfile_64x64` macros.

![Routed layout, run O (release 1.2)](runs/route_layout_run_o.png)

**Status: not signed off.** Release 1.2 is made from **run O**, one `make signoff` at 94fbaec in a clean checkout with an empty build folder and an empty home folder ("Run O" in the run record). Setup and hold are met in every mode and corner on the extracted routed design (+9.0 ps setup at SS_aged, +8.1 ps hold at FF), routing ended with no marker, and DRC, LVS, IR drop, clocks and every other sign-off check but electrical passed. Its verdict is **`SIGNOFF FAIL`**, 26 passed: the slack check failed only because `signoff/pending` still held run N's setup row, under which nothing failed any more ("remove the row"). With that row and the met clock slew row removed (5aa7164), `signoff run` on run O's unchanged build gave **`SIGNOFF OPEN`**, 28 passed, with electrical open on its pending row and slack and the record check passed; that is a second sign-off of the same layout at a later commit, not a second full run. What is open: the slew limit on 33 pins (up to 0.126 ns, 7 of them `scan_out` ports) and the own clock-layer check (90 of 99 nets, nearly all by pin-access jogs of up to 2 um). Release 1.1 was run N (5638bc5, `SIGNOFF OPEN` with setup -30.2 ps and 285 slew misses), release 1.0 run I (f5f4baf, `SIGNOFF FAIL`).

## Targets

Figures are from run I (the run record "Run I: closing run" under `runs/`), at commit f5f4baf, from run N ("Run N"), one `make signoff` at 5638bc5, and from run O ("Run O"), one `make signoff` at 94fbaec. Run J's figures are in the run record. Bold figures miss.

| Target | Limit | Run I (release 1.0) | Run N (release 1.1) | Run O (release 1.2) | Check |
|---|---|---|---|---|---|
| Lookups per clock, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Request register to `dsp_valid`, hazard-free | at most 6 edges | 4 | 4 | 4 | bench |
| Lines and branches covered | at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | coverage |
| Mutants caught, drawn and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| Die area | at most 22,143.4 um2 | 22,143.4 um2 (182.250 x 121.500 um) | the same | the same | goals |
| Setup, extracted | 0 ps in every mode and corner | **-72.5 ps at SS_aged**, **-1.6 at SS**, +195.0 at TT, +289.3 at FF (func and capture); shift +6.26 ns | **-30.2 ps at SS_aged** (26 endpoints), +39.9 at SS, +214.6 at TT, +303.6 at FF; shift +6.29 ns | +9.0 ps at SS_aged, +63.2 at SS, +229.2 at TT, +316.4 at FF (func and capture); shift +6.30 ns | slack |
| Hold, extracted | 0 ps | +5.9 ps worst (FF) | +5.7 ps (FF) | +8.1 ps (FF) | slack |
| Max transition 100 ps data, 60 ps clock; capacitance; fanout 24 | met | **13,313 pins over at SS, up to 0.92 ns** (scan enables); capacitance and fanout met | **285 pins over at SS, up to 0.196 ns**; capacitance and fanout met | **33 pins over at SS, up to 0.126 ns** (7 of them `scan_out` ports); capacitance and fanout met | electrical |
| Clock slew at every pin of the tree | at most 60 ps | **106.8 ps** at SS and SS_aged, at one node's input | **68.2 ps** at SS_aged, at `clock_node_0/A` | 52.5 ps at SS and SS_aged, at `clock_leaf_173/A` | `make check-clock-slew` |
| Insertion delay, skew at SS_aged | 350 ps, 80 ps | 320.3 ps, 75.5 ps (8,573 sinks with the macros' clock pins) | 283.7 ps, 49.7 ps | 297.2 ps, 47.4 ps | `make check-clock-tree` |
| Clock nets above the leaves on M6 and M7 | met | **79 of 88 nets** with wire below M6 | **92 of 103 nets** | **90 of 99 nets** | `make check-clock-layers` |
| Static IR drop per rail | at most 2.5% | 1.52% (10.6 mV) | 1.71% (11.9 mV) | 1.52% (10.6 mV) | ir |
| Router markers, deck markers | none | 0, 0 | 0, 0 | 0, 0 | routing, drc |
| LVS | clean | clean | clean | clean | lvs |
| SLVT share | at most 28% | 2.68% | 8.44% | 7.57% | `make check-slvt-share` |
| Utilization, placed cells over the core | 54% at the start | 57.86% placed, 61.2% final | 57.86% placed | 57.86% placed | `make check-utilization` |
| Scan chains shift in the netlist | 16 chains, right length | 16 of 16, 534 or 535 flops | 16 of 16 | 16 of 16 | `make check-scan-shift` |
| No unknown control output after reset | met | met for `req_ready`, `dsp_valid`, `rel_valid` and `scan_out` | the same | the same | `make check-four-state` |
| Power on the workload | reported | 75.5 mW (register files 49.5 mW) | 76.6 mW | 76.2 mW | power |
| Cells | 96,000 ceiling, 48,000 planned | 77,807 placed (65,978 synthesized) | 82,668 placed at the end | 81,481 placed at the end | size |

## Closed and open

Closed in run O, at 94fbaec: setup and hold in every mode and corner, clock slew, routing, DRC, LVS, parasitics and IR drop, the die area, insertion delay and skew, the scan chains, the four-state check and every other check in the table that is not in bold in run O's column. Setup and clock slew had been missed by runs G to N; they closed with the two flow changes after run N: the scan enable tree rebuilt by location after global placement and after the clock gates are cloned (63bdc10, 8d36be6), which took the pool's densest spot from 87.6% to 77.7% cell cover at global routing, and the clock top with each centre buffer in its own quarter (14ead64). The trunk-rule buffers are kept 0.81 um clear of the M6 power straps (94fbaec), since a trunk repeater beside a strap had left the one marker of the route that judged those two changes. The RTL changed once after the freeze (b58afc3): each pool entry's clock gate now opens on a registered pick, because run G's timing report showed stage D's late decision reaching about 18 clones of each gate. The change is in the design review's table of changes after the freeze. The outline is fixed as `FIXED_CORE_SIZE` in `flow/config.mk`: core 177.930 x 117.180 um, die 182.250 x 121.500 um.

Open, each with its figure from run O and its cause in `signoff/pending`:

- Slew on 33 pins at SS and SS_aged, up to 0.126 ns (8 at TT, 5 at FF): 7 `scan_out` ports at the end of wires from their chains' last flops, 2 `dsp_data` ports and 24 data pins, 16 of them under 0.110 ns. Run N had 285 pins up to 0.196 ns. Traced on run N's database, the misses were nets whose detailed routes detour through the pool to two or two and a half times their global routes, which the repairs after global routing could not foresee; stronger drivers alone would have left 131 of the 285 ("Run N's slew misses traced").
- Clock layers: 90 of the 99 clock nets from the port to the groups have wire off M6 and M7 more than 0.5 um from a pin. On the route that judged run O's tree before run O, 439 of the 467 such shapes on the group nets end within 2 um of a pin: they are the router's access to the M1 pins of leaf buffers and clock gates ("Clock layers on the experiment's route"). The check keeps its 0.5 um reach.
- The ECO stage's hold and slew repair after routing still need new or larger cells and an incremental route, which ran out of memory in every test.

Electrical and clock layers have each been attempted by at least three full runs (G, I, J, L, M, N, O), each with a different fix at its cause. Next: the `scan_out` ports. Each chain ends on a register that reset clears, in the scoreboard or the dispatch unit, and its port buffer stands beside that register, so in run O the buffers drive 54 to 125 um of wire to their ports on the south edge (the seven ports over the limit: 104 to 125 um), under the 130 um at which the repairs add a repeater. Then the few data nets left, and the pin-access jogs of the clock nets.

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

This runs `signoff run signoff/clapboard.toml --only lock,design,bench,coverage,mutants`, the bad-input tests of the kit additions, the floorplan check, the metal-free ECO's guard on good and bad changes, the own checks and the views' read-back, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and the floorplan check. CI calls it from `.ci/run`. One whole `.ci/run` from a fresh clone with an empty home folder took 2,212 s at 5149b4d (at the lowest priority, beside run P's tree step at 11 threads), 1,818 s at d374b69 (at the lowest priority, with only short analysis sessions beside it), 1,930 s at f26a9cd (at the lowest priority, beside run O at 11 threads and an experiment at 4), 1,697 s at d56384c and 1,906 s at 942b8e0 (both at the lowest priority, beside a detailed route at 11 threads), 1,342 s at 485c848 (at the lowest priority, beside run N at 11 threads and an experiment at 4), 1,368 s at b5f65bf (at the lowest priority, beside the experiments after run M), 1,559 s at 18230c8 and 1,331 s at 221231d (both at the lowest priority, beside run L at 14 threads), 1,617 s at 0bcc6b1 (at the lowest priority, beside run K's detailed route at 14 threads), 1,316 s at d933980 (with a sign-off run at 10 threads beside it) and 1,446 s at 320d70d, which is over the 20-minute aim. Bench, coverage and mutants take about 6 minutes of it, and synthesis and global placement most of the rest.

`make signoff` builds everything from synthesis to the GDS (`make final`), runs the whole sign-off in every mode and corner, then the own checks, and writes the aged setup report, the clock tree report and the clock-layer report under `build/reports/`. It fails when sign-off fails or an own check misses. It took 10,085 s in run I at 14 threads, 16,766 s in run M, 16,682 s in run N and 16,228 s in run O at 11 threads (run O: synthesis to placement 28 minutes, tree step 70, global route 58, detailed route 68, the ECO stage and finish 14, sign-off, own checks and reports 33). `make views` then writes the hand-off views under `build/views/` (about 10 minutes), and `make views-test` reads each one back. Other targets: `make kit`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make own-checks`, `make reports`, `make model`.

The own checks cover what the specification asks and sign-off does not measure: clock slew at every pin of the tree in each corner and mode, insertion delay and skew, clock layers, SLVT share, utilization, a four-state simulation after reset, and a scan shift simulation of every chain. Each has a bad input under `tests/cases/` that it must fail on (`make own-checks-test`).
