# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz.

![Routed block](runs/layout.png)

The picture is the GDS of the base revision from run 15, metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Release 1.0.1

Release 1.0.1 is the commit tagged `v1.0.1`. Run 15 built it: one `make signoff NUM_THREADS=7 SIGNOFF_ARGS=--record` from an empty build folder on a clean clone of commit `999256d`, which built the base revision, the rounding revision on the base's routed database, the revision with both ECOs on the rounding revision's, the hand-off views of the base and of the revision with both ECOs, the sign-off of every revision and the project's own checks. It exited 0 after 2 h 26 min (`runs/15_release_1_0_1.rst`). The commits after `999256d` change only records and documents.

Two revisions are delivered:

- **Base**: the RTL frozen at `112c468` with the register port fix of `4b66084` (`runs/08_register_port.rst`). `SIGNOFF PASS`, 28 checks passed; under `--release`, 29.
- **Both ECOs**: the base with round-half-even and symmetric saturation at the output (`eco/rounding/`) and the hop guard (`eco/hop_guard/`). `SIGNOFF PASS`, 29 checks passed, with its `[frozen]` table against the rounding revision and its cell goals; under `--release`, 30.

The rounding revision alone is the intermediate step. It passed function, logic, timing, placement and goals (`SIGNOFF PARTIAL`, 21 checks passed, the layout groups not run by design). The lock check, which does not apply in a clone outside the project's folder, ran on its own in the project's folder and passed.

What changed from 1.0 (run 13 against run 15; the changes were first tried stage by stage on run 13's databases in run 14, `runs/14_release_fixes.rst`):

- Timing models. They are characterized with the transition that the budgets' `sg13g2_buf_4` gives each input, clocks included, measured on the flat block in a session per corner, and the model header states the clock transitions (`clk` 0.264 ns rise at slow; `doc/integration.rst`, section 9.2, says what a chip with another transition does). `make check-abstract` compares slow, typical and fast: all 1,506 port slacks of each model within 20 ps of the flat block at all three corners on both revisions (run 13: 67 ps optimistic at slow, 81 and 95 ports over 20 ps).
- Hold at fast. The routed stages read the extraction before the SDC, since the budgets' reference register is picked when the SDC is read, and the last repair holds to 0.04 ns. Sign-off: +0.057 ns on the base (run 13 +0.012), +0.025 ns with both ECOs (run 13 +0.011). The `dl_in` to `u_downlink_pipe.stage_1` paths hold +0.082 ns at fast in the flow (run 13 +0.002); their setup is +2.307 ns (run 13 +2.54).
- ECO scan enable. The hop-guard ECO takes a new flop's scan enable from a leaf of the tree through a buffer of its own and holds every tree cell through its repairs. The flow's functional report of the revision with both ECOs, with `scan_en` free, reads +0.188 ns (run 13 -1.798), and the tree's worst slew is 1.084 ns, the base's.
- A third sign-off mode, `scan_enable`, times the scan enable tree at the functional periods (specification, section 9.1). Both revisions pass it.
- `make check-products` proves the FFT rotators' product registers, which sign-off's `rtl` item leaves to random cycles, against the RTL. `make clocks` reads the extraction per corner. `make signoff` runs placement and the goals on the rounding revision.
- The closing reports of the finish, repair and ECO finish stages take their timing from `flow/report_timing.tcl`, a session of its own on the stage's extraction. In run 15 they read what sign-off read: setup +0.208 ns and hold at fast +0.057 ns on the base, +0.188 and +0.025 ns with both ECOs (run 13's finish report had read -0.083 ns where sign-off read +0.174).

Repeatability: the finish stage, run twice at 7 threads on this host on the same route database, wrote byte-identical results (run 14). A rebuild of `0df7d62` on another host moved the figures a little: 45,082 placed cells against 45,064, setup +0.184 ns against +0.174, hold at fast +0.0075 ns against +0.012, and 146 and 36 ECO cells added against 144 and 35.

Release 1.0 (tag `v1.0`, run 13, `runs/13_release.rst`) stays in the history; its figures are in the run record.

## Targets and results

The figures are the sign-off command's, from run 15 (commit `999256d`), unless the row names another source.

| Target | Specification | Base | Both ECOs | State |
|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns | 7.1428 ns | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.208 ns, TNS 0; scan_shift +4.010 ns; scan_enable +0.208 ns | +0.188 ns, TNS 0; scan_shift +3.223 ns; scan_enable +0.188 ns | met |
| Setup, typical and fast | slack >= 0 | +2.111 ns, +2.434 ns | +2.113 ns, +2.435 ns | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0, and at least 20 ps at fast (project margin) | +0.227 ns slow, +0.114 ns typical, +0.057 ns fast, TNS 0 | +0.131 ns slow, +0.077 ns typical, +0.025 ns fast, TNS 0 | met |
| Throughput | 2 clocks per output | 2.0000 | 2.0000 | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | 1,057, spread 0 | met |
| Size | about 34,000 cells and 12 macros at TAPS 6 (specification, section 5.2) | 34,366 synthesized cells, 12 macros; 45,197 placed cells without fill | 34,615 synthesized cells (the patched RTL), 45,302 placed cells without fill | met |
| ECO cells added, moved | at most 250, at most 1% of the base's placed cells (450) | -- | rounding 144 added, 62 removed, 0 resized, 0 moved; hop guard 34 added, 13 removed, 0 resized, 0 moved (sign-off's counts against each start) | met |
| Outline | reserved 2,250.24 x 1,508.22 um die (3,393,857 um2, goal at most 3,400,000) | 2,230.08 x 1,485.54 um core (1.5012), die as reserved | same | met |
| Starting utilization | 46% | 46.10% (`make check-targets`) | -- | met |
| Final utilization | -- | 53.04% | 53.08% | recorded |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | same | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | grid shapes equal to the base's (`make check-frozen-grid`) | met |
| Static IR drop | 3% per rail | 0.291% VDD, 0.273% VSS | 0.291% VDD, 0.273% VSS | met |
| DRC, LVS | no marker, match | 0 DRC markers; LVS match, 168,632 instances | 0 DRC markers; LVS match, 168,702 instances | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over | met |
| Clock skew of `clk`, slow | aim 0.35 ns | 0.536 ns (sign-off and `make clocks`) | tree frozen, 0.536 ns | open (aim) |
| Port register clock skew | 300 ps, 500 ps with macros | 0.243 ns at slow, functional mode (0.325 ns in the `scan_enable` mode, where every register is a port register) | 0.242 ns (0.326 ns) | met |
| Clock-pin slew, typical | 150 ps | 131 ps | 131 ps | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.620 to 0.857 ns early at slow, 0.247 to 0.372 ns at fast (`make check-targets`) | tree frozen | met |
| Format stage setup slack (base) | at least 2.5 ns | +4.973 ns (`make check-format`) | -- | met |
| Equivalence with its RTL | proved | equiv proved; rtl passes with 119 of 35,801 points (FFT rotator products) on random cycles, which `make check-products` proves on the same netlist | equiv proved; rtl passes with 122 of 35,822 points on random cycles, proved by `make check-products`; rounding revision likewise (119 of 35,813) | met, with the own proof (`signoff/pending`) |
| Scan | 16 chains, flushed | 16 chains, 11,182 flops, 995 shifts (`make checks`) | 16 chains, 11,185 flops (`make scan-shift`, run after the build) | met |
| Power (workload, typical) | -- | 144.6 mW, clock 51.9 mW | 144.7 mW, clock 51.9 mW | recorded |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written; every port slack of the slow, typical and fast models within 20 ps of the flat block (`make check-abstract`) | same | met |
| Flow's final slack against sign-off | within about 30 ps | setup +0.208 against +0.208, hold fast +0.057 against +0.057 | setup +0.188 against +0.188 (`scan_en` free in the flow), hold fast +0.025 against +0.025 | met |

## Status

Closed in run 15: release 1.0.1, both delivered revisions signed off (`SIGNOFF PASS`, also under `--release`) in all three modes, every group, from one clean build whose `make signoff` exited 0; the rounding revision passed function, logic, timing, placement and goals. Design review finding 15 (register port at intermediate clock ratios) is closed by the engaged level of `4b66084` and its bench run `test=reg_ratios`.

Open:
- Sign-off's `rtl` equivalence leaves the FFT rotators' product registers to 64 random runs of 20,000 cycles; sign-off 1.6d did so again in run 15. `make check-products` stands in and proves them (row `rtl-products`, reason starting `tool:`).
- Hold at fast on the revision with both ECOs is +0.025 ns, at the scan input of the hop-guard flop `u_slot_switch.mute_frame`. The ECO finish stage repairs hold only where it fails, with no margin, so that it adds no cells away from the change; the base holds +0.057 ns.
- Clock skew of `clk` is 0.536 ns at slow, against an aim of 0.35 ns. A balancing of the tree's branches reached 0.273 ns at the tree stage but cost 0.21 ns of setup at the route stage, and was not adopted (`runs/11_clock_tree_trial.rst`). The tree is frozen for the ECO revisions.
- The `dl_in` setup slack fell from +2.54 to +2.31 ns with the added hold buffers.
- The patched bench cannot reach exactly full-scale samples at the gain stage, so unity and maximum gain are tested on samples of magnitude 16,384 or more, and the model's own test covers 32,767 and -32,768. A write of `HOP_GUARD` exactly at the deciding cycle is not among the directed cases (`doc/design_review.rst`, finding 24).
- The edge-row floorplan, better under reduced routing capacity, is not adopted (`runs/floorplan_comparison.rst`).

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result and which the project needs), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the bench and coverage of each ECO revision, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the kept-bit check, the four-state reset check, and the self-test of those two checks |
| `make signoff` | the release build: the base to GDS, its clock tables, its whole sign-off beside both ECO stages and their sign-off, the hand-off views of the base and of the revision with both ECOs, and the project's own checks, and beside all of it the derivative to GDS with its sign-off, views and checks (`make t8-level-signoff`); fails if any part fails (`SIGNOFF_ARGS=--record` writes the base's and the ECO revisions' rows of `runs/signoff.csv`, `T8_SIGNOFF_ARGS=--record` the derivative's) |
| `make t8-TARGET` | any target at the derivative's level `hymettus_cbf_t8`, in `build/hymettus_cbf_t8/`, on the patched copy of the sources that `make t8-source` writes there (for example `make t8-place`, `make t8-handoff`, `make t8-checks`) |
| `make judge-floorplan`, `make t8-judge-floorplan` | the floorplan at global route on the tree stage: overflow at the flow's settings and at half capacity by region, the capture-to-operand slack and the MAC's placed slack (`scripts/report_floorplan_route.tcl`) |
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
| `derivative/` | the patch chain and flow settings of the derivative `hymettus_cbf_t8` |
| `model/` | bit-exact reference model with the rounding option, coefficient generator and its self-test |
| `constraints/` | SDC by mode: `func` for the flow, `func_held` for sign-off's functional mode, `scan_shift`, `scan_enable` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO and hand-off stages, and the make settings |
| `scripts/` | own checks, clock tables, the self-test and the landing check driver |
| `signoff/` | sign-off configuration of each revision, the common part, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table, run records, the layout picture and the recorded sign-off figures (`signoff.csv`) |
