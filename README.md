# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz.

![Routed block](runs/layout.png)

The picture is the GDS of the base revision from run 13, metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Run 13 built it: one `make signoff NUM_THREADS=7 SIGNOFF_ARGS=--record` from an empty build folder on a clean clone of the flow commit `e186101`, which built the base revision, the rounding revision on the base's routed database, the revision with both ECOs on the rounding revision's, the hand-off views of the base and of the revision with both ECOs, the sign-off of every revision and the project's own checks (`runs/13_release.rst`). The commits after `e186101` change documents and records, and one make rule: run 13 wrote the ECO revision's hand-off views over the base's, because `HANDOFF_DIR` is exported, so commit `4977f06` gives each revision its own folder, and the views and their check were built again by `make handoff` and `make check-abstract` on run 13's databases.

Two revisions are delivered:

- **Base**: the RTL frozen at `112c468` with the register port fix of `4b66084` (`runs/08_register_port.rst`). `SIGNOFF PASS`, 28 checks passed.
- **Both ECOs**: the base with round-half-even and symmetric saturation at the output (`eco/rounding/`) and the hop guard (`eco/hop_guard/`). `SIGNOFF PASS`, 29 checks passed, with its `[frozen]` table against the rounding revision and its cell goals.

Both delivered configurations also passed `signoff run --release` on run 13's databases (29 and 30 checks passed). The rounding revision alone is the intermediate step. It passed function, logic and timing (`SIGNOFF PARTIAL`, 19 checks passed, the rest not run by design).

## Release 1.0.1 (not yet built)

Commit `2fef697` holds the changes for release 1.0.1. Its release build, one `make signoff` from an empty folder, has not run, so 1.0.1 is not signed off and is not tagged. The table below keeps run 13's figures. Run 14 (`runs/14_release_fixes.rst`) checked each change on copies of run 13's databases:

- The Liberty models are characterized with the transition that the budgets' `sg13g2_buf_4` gives each input, clocks included, measured on the flat block per corner, and the model header states the clock transitions (`doc/integration.rst`, section 9.2). `make check-abstract` now compares slow, typical and fast, and passed on both revisions of run 13 within 17 ps (run 13's models: 67 ps at slow, 81 and 95 ports over 20 ps).
- The routed stages read the extraction before the SDC, since the budgets' reference register is picked when the SDC is read, and the last repair holds to 0.04 ns. On run 13's route database, sign-off's timing group read hold at fast +0.046 ns (was +0.012) and setup +0.175 ns. In run 14 the finish stage's report read +0.157 ns where a fresh session read +0.164 (was -0.083 against +0.174), since the session keeps the reference register picked on the extraction that it started from. From 1.0.1 on, the closing reports of the finish, repair and ECO finish stages take their timing lines from `flow/report_timing.tcl`, a session of its own on the stage's own extraction (on run 14's final database it read +0.167 ns setup, +0.046 ns hold at fast, in 28 s).
- The hop-guard ECO takes a new flop's scan enable from a leaf of the tree and holds every tree cell through its repairs. On run 13's rounding database the flow's functional report, with `scan_en` free, read +0.155 ns (was -1.798) and the tree's worst slew 1.084 ns, the base's.
- A third sign-off mode, `scan_enable`, times the scan enable tree at the functional periods (specification, section 9.1). It passed on run 13's base and failed on run 13's revision with both ECOs (-1.809 ns).
- `make check-products` proves the FFT rotators' product registers, which sign-off's `rtl` item leaves to random cycles, against the RTL.
- `make clocks` reads the extraction per corner. `make signoff` runs the goals on the rounding revision.

The finish stage repeated byte for byte at 7 threads on this host. A rebuild of `0df7d62` on another host moved the figures a little: 45,082 placed cells against 45,064, setup +0.184 ns against +0.174, hold at fast +0.0075 ns against +0.012, and 146 and 36 ECO cells added against 144 and 35.

## Targets and results

The figures are the sign-off command's, from run 13, unless the row names another source. The lock check does not apply in a clone outside the project's folder, so it ran on its own in the project's folder and passed.

| Target | Specification | Base | Both ECOs | State |
|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns | 7.1428 ns | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.174 ns, TNS 0; scan_shift +4.001 ns | +0.170 ns, TNS 0; scan_shift +2.389 ns | met |
| Setup, typical and fast | slack >= 0 | +2.069 ns, +2.408 ns | +2.070 ns, +2.409 ns | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0 | +0.109 ns slow, +0.068 ns typical, +0.012 ns fast, TNS 0 | +0.107 ns slow, +0.067 ns typical, +0.011 ns fast, TNS 0 | met |
| Throughput | 2 clocks per output | 2.0000 | 2.0000 | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | 1,057, spread 0 | met |
| Size | about 34,000 cells and 12 macros at TAPS 6 (specification, section 5.2) | 34,366 synthesized cells, 12 macros; 45,064 placed cells without fill | 34,615 synthesized cells (the patched RTL), 45,174 placed cells without fill | met |
| ECO cells added, moved | at most 250, at most 1% of the base's placed cells | -- | rounding 144 added, 62 removed, 0 moved; hop guard 35 added, 13 removed, 1 resized, 0 moved (sign-off's counts against each start) | met |
| Outline | reserved 2,250.24 x 1,508.22 um die (3,393,857 um2, goal at most 3,400,000) | 2,230.08 x 1,485.54 um core (1.5012), die as reserved | same | met |
| Starting utilization | 46% | 46.10% | -- | met |
| Final utilization | -- | 52.98% | 53.01% | recorded |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | same | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | grid shapes equal to the base's | met |
| Static IR drop | 3% per rail | 0.281% VDD, 0.250% VSS | 0.282% VDD, 0.251% VSS | met |
| DRC, LVS | no marker, match | 0 DRC markers; LVS match, 168,651 instances | 0 DRC markers; LVS match, 168,726 instances | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over | met |
| Clock skew of `clk`, slow | aim 0.35 ns | 0.526 ns (sign-off and own table per corner) | tree frozen | open (aim) |
| Port register clock skew | 300 ps, 500 ps with macros | 0.227 ns at slow | 0.226 ns at slow | met |
| Clock-pin slew, typical | 150 ps | 127 ps | 127 ps | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.628 to 0.878 ns early at slow, 0.233 to 0.373 ns at fast (`make check-targets`) | tree frozen | met |
| Format stage setup slack (base) | at least 2.5 ns | +4.950 ns (`make check-format`) | -- | met |
| Equivalence with its RTL | proved | equiv proved; rtl passes with 119 of 35,801 points (FFT rotator products) on random cycles, which `make check-products` proves on run 13's netlist | equiv proved; rtl passes with 122 of 35,822 points on random cycles, proved by `make check-products`; rounding revision likewise | met, with the own proof (`signoff/pending`) |
| Power (workload, typical) | -- | 144.3 mW, clock 51.9 mW | 144.5 mW, clock 51.9 mW | recorded |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written; run 13's models within 20 ps of the flat block at fast, not at slow (81 ports over, worst 67 ps); 1.0.1's models within 17 ps at all three corners on run 13's database (run 14) | all written; run 13: slow 95 ports over; 1.0.1's models within 17 ps (run 14) | met in run 14, release build open |
| Flow's final slack against sign-off | within about 30 ps | setup +0.174 against +0.174, hold fast +0.002 against +0.012 | hold fast +0.002 against +0.011; setup read -1.798 ns by the flow on `scan_en` paths that sign-off does not time (see Open) | met on clock-to-clock paths |

## Status

Closed in run 13: the base revision is signed off (`SIGNOFF PASS`) in both modes, every group, from one clean build. Design review finding 15 (register port at intermediate clock ratios) is closed by the engaged level of `4b66084` and its bench run `test=reg_ratios` at 60, 97, 250 and 400 ns and a period drawn per seed. The flow now extracts per corner as sign-off does, and its final slacks fall within 10 ps of sign-off's. A last repair stage on the final extraction cleared the slew and capacitance misses of runs 06, 07 and 09.

Open:
- Release 1.0.1: the release build of `2fef697` has not run. Its changes were each checked on run 13's databases (run 14), and the hop-guard revision built with the new scan enable search passed sign-off's placement, frozen, bench, timing and goals groups there, but not yet equivalence, the scan flush or the frozen grid check. Row `release-1.0.1` in `signoff/pending`.
- Sign-off's `rtl` equivalence leaves the FFT rotators' product registers to 64 random runs of 20,000 cycles. `make check-products` stands in and proves them (row `rtl-products`, reason starting `tool:`).
- The dl_in setup slack fell from +2.54 to +2.29 ns with the added hold buffers in run 14. The ECO finish stage reads the extraction before the SDC from 1.0.1 on, as the finish stage does; that change has run only in the release build.
- Clock skew of `clk` is 0.526 ns at slow, against an aim of 0.35 ns. A balancing of the tree's branches reached 0.273 ns at the tree stage but cost 0.21 ns of setup at the route stage, and was not adopted (`runs/11_clock_tree_trial.rst`). The tree is now frozen for the ECO revisions.
- In the revision with both ECOs, the three hop-guard flops took their scan enable from the trunk net behind the `scan_en` input buffer, where the search for a net with fewer than eight loads, which starts at the enable nets of the flop's chain and climbs a level at a time, ended, and the repair round split that trunk with an `sg13g2_buf_1` (1.78 ns of slew). Sign-off holds `scan_en` in both modes and passes, and scan shift keeps +2.389 ns at 40 ns, but the flow's own report, which times `scan_en` at the functional clock, reads -1.798 ns to the FFT clock gate enables. This holds for run 13's databases. The ECO stage now takes a leaf of the tree, and the `scan_enable` mode of sign-off times the tree (run 14), but no release build has used them yet.
- Hold at the fast corner is +0.012 ns (base) and +0.011 ns (both ECOs) in run 13, met but thin; run 14 reached +0.046 ns on the base's final stages.
- The rounding revision was signed off for function, logic and timing only, as planned; its cell goals were counted by its `frozen` check (144 added, 0 moved) but the goals group did not run. `make signoff` now runs placement and the goals on it too, from 1.0.1 on.
- The patched bench cannot reach exactly full-scale samples at the gain stage, so unity and maximum gain are tested on samples of magnitude 16,384 or more, and the model's own test covers 32,767 and -32,768. A write of `HOP_GUARD` exactly at the deciding cycle is not among the directed cases (`doc/design_review.rst`, finding 24).
- The edge-row floorplan, better under reduced routing capacity, is not adopted (`runs/floorplan_comparison.rst`).

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result and which the project needs), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the bench and coverage of each ECO revision, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the kept-bit check, the four-state reset check, and the self-test of those two checks |
| `make signoff` | the base to GDS, its clock tables, its whole sign-off beside both ECO stages and their sign-off, the hand-off views of the base and of the revision with both ECOs, and the project's own checks; fails if any part fails (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make place`, `make route`, `make final` | the base's stages to placement, to detailed routing, and the finish and repair stages to the final views |
| `make eco-rounding`, `make eco-hop_guard` | the ECO revisions on their start's routed database, in `build/eco_rounding/` and `build/eco_hop_guard/` |
| `make eco-bench ECO=rounding` | the patched RTL of a revision in a copy, with sign-off's bench and coverage checks on it |
| `make handoff` | GDS, LEF abstract, Liberty models at slow, typical and fast, netlist, SPEF per corner and SDC per mode of the build folder, in `BUILD_DIR/handoff/` |
| `make clocks CLOCK_STAGE=6_final` | insertion delay, skew, port registers and SRAM clock lead per corner (`scripts/report_clocks.tcl`) |
| `make checks` | the project's own checks: kept guard bits, four-state reset check, scan flush of the final netlist, requirement targets, format stage slack, and a self-test that puts one fault into a copy of each check's input |
| `make check-products` | proof of the FFT rotators' product registers in the synthesized netlist against the RTL, with a self-test (`make check-products-selftest`) |
| `make check-abstract`, `make check-frozen-grid` | the Liberty model's port slacks against the flat block's, and the ECO revisions' macros and power grid against their start's |

`make ci` is the test command. Every stage writes a checkpoint under `build/hymettus_cbf/` and is redone only when the content of its inputs changes. `signoff run signoff/hymettus_cbf.toml -D layout=build/NAME` reads another build folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the generated coefficient and twiddle tables |
| `tb/`, `tests/` | top-level testbench, generated test inputs (`tests/cases/`), unit benches, scan and reset check benches |
| `eco/` | the RTL and bench patch of each ECO revision |
| `model/` | bit-exact reference model with the rounding option, coefficient generator and its self-test |
| `constraints/` | SDC by mode: `func` for the flow, `func_held` for sign-off's functional mode, `scan_shift`, `scan_enable` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO and hand-off stages, and the make settings |
| `scripts/` | own checks, clock tables, the self-test and the landing check driver |
| `signoff/` | sign-off configuration of each revision, the common part, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table, run records, the layout picture and the recorded sign-off figures (`signoff.csv`) |
