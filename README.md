# Clapboard-SCB

Clapboard-SCB is the framebuffer-fetch dependency tracker of one shader cluster of an automotive cockpit GPU. It takes 4x4 pixel blocks from the rasterizer on four request lanes, gives each an in-order tag, looks up the youngest pending writer of the same block in a banked scoreboard, and either dispatches the block to the warp scheduler or parks it in a wait pool until that writer retires. Completions from the shader array retire tags, and blocks are released in tag order to the tile buffer. The block is closed flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 5% OCV and a 7% aging derate on setup, with eight `fakeregfile_64x64` macros.

![Routed layout, run I](runs/layout_small.png)

**Status: not signed off.** Release 1.0 is made from run I, one uninterrupted `make signoff` and `make views` at commit f5f4baf in a clean checkout. Its sign-off verdict is `SIGNOFF FAIL`: 26 checks pass, routing, DRC, LVS and IR drop among them, and slack and electrical fail. Run J then tried the fixes for run I's misses (a wider and better placed clock tree top, the scan enable repair, and repairs against 1.2 times the estimated wire capacitance). It took setup at SS_aged from -72.5 to -25.0 ps and the slew misses from 13,313 to 1,666 pins, but missed hold by 4.6 ps and left 8 router markers, so its verdict is `SIGNOFF FAIL` on routing, with slack and electrical open. Judged again with the pending list renewed from run J and its record, the same database gives `SIGNOFF OPEN` (26 passed; routing, slack and electrical open). Run J was stopped in detailed routing and finished at a later commit, so it is not one uninterrupted run. Each miss of run J stands in `signoff/pending` with its figure and cause, and the release note ("Clapboard-SCB release 1.0" under `doc/`) lists what is open in the release. Run K, a `make signoff` at 0bcc6b1 in a clean checkout, tried the next fixes (four centre buffers over sixteen balanced nodes, repair margins, and a metal-free ECO stage in the chain). Its 20 ps hold margin after global routing added about 5,200 hold buffers, and detailed routing converged so slowly (600 markers after 13 rounds, 10 to 12 minutes a round) that the run was stopped in round 14; run J's figures therefore still stand ("Run K" in the run record). Routed again in five rounds only, outside the sign-off chain and with 192 nets unfinished, run K's database read a skew of 45.5 ps (run J: 74.8), setup -5.5 ps on one input path after the ECO's swaps, hold met, and 380 slew pins ("Run K, routed in five rounds"). Run L, a `make signoff` at 221231d, keeps run K's tree and repairs and splits the hold repair after global routing into two passes, so that shift hops under one clock group buffer get 12 ps of margin and every other endpoint 20 ps. It cut the hold buffers from 7,401 to 4,472, but detailed routing converged as slowly as run K's and ended its 30 rounds with 94 markers (run J: 8). Its verdict is `SIGNOFF FAIL`, 22 passed: drc, lvs and parasitics fail on 435 unfinished nets, and routing, slack and electrical are open. On the routed design it met hold (+10.0 ps at FF) and took setup to -7.2 ps at SS_aged on 6 endpoints and the slew misses to 366 pins ("Run L" in the run record). Routed again in ten rounds outside the chain, with 545 nets unfinished, its database read setup -7.2 ps at SS_aged on 6 endpoints after the ECO's swaps, hold met (+1.8 ps at FF), 353 slew pins, skew 47.9 ps and clock slew 73.7 ps ("Run L, routed in ten rounds").

## Targets

Figures are from run I (the run record "Run I: closing run" under `runs/`), at commit f5f4baf, and from run J ("Run J: sign-off excerpts"), at a0358e2 up to global routing and 7512f81 after it. Bold figures miss.

| Target | Limit | Run I (release 1.0) | Run J | Check |
|---|---|---|---|---|
| Lookups per clock, conflict-free workload | at least 3.99 | 4.000 | 4.000 | bench `test=workload` |
| Request register to `dsp_valid`, hazard-free | at most 6 edges | 4 | 4 | bench |
| Lines and branches covered | at least 90% | 100%, 100% | 100%, 100% | coverage |
| Mutants caught, drawn and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| Die area | at most 22,143.4 um2 | 22,143.4 um2 (182.250 x 121.500 um) | the same | goals |
| Setup, extracted | 0 ps in every mode and corner | **-72.5 ps at SS_aged**, **-1.6 at SS**, +195.0 at TT, +289.3 at FF (func and capture); shift +6.26 ns | **-25.0 ps at SS_aged** (53 endpoints), +43.5 at SS, +217 at TT, +313 at FF | slack |
| Hold, extracted | 0 ps | +5.9 ps worst (FF) | **-4.6 ps at FF** (9 endpoints) | slack |
| Max transition 100 ps data, 60 ps clock; capacitance; fanout 24 | met | **13,313 pins over at SS, up to 0.92 ns** (scan enables); capacitance and fanout met | **1,666 pins over at SS, up to 0.245 ns** (data nets, `scan_out`); capacitance and fanout met | electrical |
| Clock slew at every pin of the tree | at most 60 ps | **106.8 ps** at SS and SS_aged, at one node's input | **87.7 ps** at SS and SS_aged, at the same node's input | `make check-clock-slew` |
| Insertion delay, skew at SS_aged | 350 ps, 80 ps | 320.3 ps, 75.5 ps (8,573 sinks with the macros' clock pins) | 304.9 ps, 74.8 ps | `make check-clock-tree` |
| Clock nets above the leaves on M6 and M7 | met | **79 of 88 nets** with wire below M6 | **82 of 88 nets** | `make check-clock-layers` |
| Static IR drop per rail | at most 2.5% | 1.52% (10.6 mV) | 1.52% (10.6 mV) | ir |
| Router markers, deck markers | none | 0, 0 | **8**, 0 | routing, drc |
| LVS | clean | clean | clean | lvs |
| SLVT share | at most 28% | 2.68% | 3.75% | `make check-slvt-share` |
| Utilization, placed cells over the core | 54% at the start | 57.86% placed, 61.2% final | 57.86% placed | `make check-utilization` |
| Scan chains shift in the netlist | 16 chains, right length | 16 of 16, 534 or 535 flops | the same | `make check-scan-shift` |
| No unknown control output after reset | met | met for `req_ready`, `dsp_valid`, `rel_valid` and `scan_out` | the same | `make check-four-state` |
| Power on the workload | reported | 75.5 mW (register files 49.5 mW) | 75.7 mW | power |
| Cells | 96,000 ceiling, 48,000 planned | 77,807 placed (65,978 synthesized) | 65,978 synthesized | size |

## Closed and open

Closed in run I, at f5f4baf: routing, DRC, LVS and IR drop, hold, the die area, insertion delay and skew, the four-state check and every other check in the table that is not in bold in run I's column. The RTL changed once after the freeze (b58afc3): each pool entry's clock gate now opens on a registered pick, because run G's timing report showed stage D's late decision reaching about 18 clones of each gate. The change is in the design review's table of changes after the freeze. The outline is fixed as `FIXED_CORE_SIZE` in `flow/config.mk`: core 177.930 x 117.180 um, die 182.250 x 121.500 um.

Open, each with run J's figure and cause in `signoff/pending`:

- Setup at SS_aged (-25.0 ps) and hold at FF (-4.6 ps). The tree's eight nodes still differ by about 30 ps, because the west nodes drive larger areas (`clock_node_1` takes 66 ps, `clock_node_2` 37 ps).
- Slew on 1,666 data pins and on the `scan_out` ports, whose extracted load is above the repairs' estimate. The scan enable tree, the cause in run I, is now buffered.
- Clock slew of 87.7 ps at the input of the node farthest from the centre buffer, with the 160 nm rule on the nets from the root to the nodes.
- Short stretches of 82 clock nets above the leaves on M2 to M5 next to their pins.
- Eight router markers at two spots on M2, which the router held from round 25 to round 50. The route stage now stops after 30 rounds.
- The ECO stage (`make eco`) now runs in the chain of `make signoff` in a metal-free mode: it repairs setup by threshold-voltage swaps alone, which keep every wire (on run J's routed database, -25.0 to +5.1 ps at SS_aged with 135 swaps). Hold and slew repair after routing need new or larger cells and an incremental route, which ran out of memory in every test, so they stay open. The findings are in the run record.

Three full runs (G, I and J) have now attempted setup and electrical, and two (I and J) the clock slew and clock layers, each with a different fix at its cause; runs K and L attempted all four but neither reached sign-off, because detailed routing converged too slowly. What crowds the markers' spot in the pool, read from run L's global-route database, is the tree step's long-wire and slew buffers on the clock gates' enables and the scan enables (348 and 209 there, against 193 and 144 in run J), and hold buffers on shift hops between two clock group buffers. The flow at HEAD therefore orders each scan chain by clock group once the tree is built (`flow/scan_restitch.tcl`, 3b38d17), so `make signoff` at HEAD is not run L's flow. From run L's placement, through global routing only, it took the hops between groups from 2,214 to 188, the hold buffers from 4,472 to 1,737 and the cell cover of the pool's dense spot from 78.6% to 75.7% (run J: 72.8%), with no overflow ("Scan chains by clock group" in the run record). No full run has used it. The next step is a narrower long-wire and slew repair on the clock gates' enables and the scan enables in that spot, judged at global route, and then one full run. The reasons are in the pending list and in the run record.

## Repository

| Folder | Contents |
|---|---|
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

This runs `signoff run signoff/clapboard.toml --only lock,design,bench,coverage,mutants`, the bad-input tests of the kit additions, the floorplan check, the metal-free ECO's guard on good and bad changes, the own checks and the views' read-back, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and the floorplan check. CI calls it from `.ci/run`. One whole `.ci/run` from a fresh clone with an empty home folder took 1,559 s at 18230c8 and 1,331 s at 221231d (both at the lowest priority, beside run L at 14 threads), 1,617 s at 0bcc6b1 (at the lowest priority, beside run K's detailed route at 14 threads), 1,316 s at d933980 (with a sign-off run at 10 threads beside it) and 1,446 s at 320d70d, which is over the 20-minute aim. Bench, coverage and mutants take about 6 minutes of it, and synthesis and global placement most of the rest.

`make signoff` builds everything from synthesis to the GDS (`make final`), runs the whole sign-off in every mode and corner, then the own checks, and writes the aged setup report, the clock tree report and the clock-layer report under `build/reports/`. It fails when sign-off fails or an own check misses. It took 10,085 s in run I at 14 threads. Run J's tree step and its repair took 36 minutes and its detailed route 55. `make views` then writes the hand-off views under `build/views/` (about 8 minutes), and `make views-test` reads each one back. Other targets: `make kit`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make own-checks`, `make reports`, `make model`.

The own checks cover what the specification asks and sign-off does not measure: clock slew at every pin of the tree in each corner and mode, insertion delay and skew, clock layers, SLVT share, utilization, a four-state simulation after reset, and a scan shift simulation of every chain. Each has a bad input under `tests/cases/` that it must fail on (`make own-checks-test`).
