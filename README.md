# Clapboard-SCB

Clapboard-SCB is the framebuffer-fetch dependency tracker of one shader cluster of an automotive cockpit GPU. It takes 4x4 pixel blocks from the rasterizer on four request lanes, gives each an in-order tag, looks up the youngest pending writer of the same block in a banked scoreboard, and either dispatches the block to the warp scheduler or parks it in a wait pool until that writer retires. Completions from the shader array retire tags, and blocks are released in tag order to the tile buffer. The block is closed flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with 5% OCV and a 7% aging derate on setup, with eight `fakeregfile_64x64` macros.

![Placed layout](runs/place_layout.png)

**Status: not signed off.** The RTL, testbench, constraints and flow through placement are in place. Clock tree, routing and the full sign-off run have not been done, so most targets below are not measured yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per clock, conflict-free workload | at least 3.99 | 4.000 | `signoff run --only bench`, run `test=workload` |
| Request register to `dsp_valid`, hazard-free | at most 6 edges | 4 | same run |
| Setup at SS_aged, placed, ideal clock | 0 ps at sign-off | +0.9 ps, TNS 0 | placement run E |
| Utilization at the floorplan | 54% | 54.0% (58.4% placed), core 177.9 x 117.2 um | floorplan of run E |
| SLVT share | at most 28% | 1.09% | `make check-slvt-share` on the placed database of run E |
| Setup and hold, every mode and corner, extracted | met | not measured | needs routing |
| Max transition 100 ps data, 60 ps clock; fanout 24 | met | not measured | needs routing |
| Clock trunk on M6 and M7 | met | not measured | needs the clock tree |
| Insertion delay at most 350 ps, skew at most 80 ps | met | not measured | needs the clock tree |
| Static IR drop per rail | at most 2.5% | not measured | needs routing |
| Cells | 96,000 ceiling, 48,000 planned | 66,568 (48 pool entries) | trial synthesis record |

## Open items

- Clock tree, scan stitching, routing, GDS and the whole sign-off run are not built yet; `signoff/pending` lists every check that waits for them.
- Mutation testing passes its bars (`signoff run --only lock,design,bench,coverage,mutants`: 29 of 30 drawn mutants and 20 of 20 control mutants caught, lines and branches 100% covered). One survivor remains: bit 1 of the tag written into pool entry 7 from one insertion position. The bench fills every entry from every insertion position with all four tag groups and still does not see it; the cause is not yet known.
- Synthesis gives 66,568 cells against the plan's 48,000, so the die (182.3 x 121.5 um) is larger than the plan's 150 x 100 um core. The outline is not frozen yet.
- Placed slack is +0.9 ps at SS_aged with ideal clocks, with the request inputs into the tag credit and the pool's payload multiplexer into `dsp_data` at the margin.
- The flow reruns a stage when its hook scripts are newer than its result, so a fresh checkout rebuilds every stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The specification, the interface description, the design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` holds the macro's behavioural model |
| `tb/`, `model/` | Self-checking testbench and its reference model |
| `protocol/` | Murphi models of the protocol (`make model`, outside CI) |
| `constraints/` | SDC by mode: `func`, `capture`, `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/kit/` | Kit additions: capped transition limits and derate settings over the installed ASAP7 kit |
| `scripts/checks/` | The project's own checks of the targets that sign-off does not measure |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run records and report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, and rumur (Debian package, for `make model` only). Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

This runs `signoff run signoff/clapboard.toml --only lock,design,bench,mutants`, the kit-additions and floorplan-check tests on their bad inputs, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan and scan check. CI calls it from `.ci/run`.

Other targets: `make kit`, `make synth`, `make floorplan`, `make place`, `make model`, `make own-checks-test`.

Figures in this file come from commit 932107b (run E in `runs/`) and, for the bench, from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of that commit.
