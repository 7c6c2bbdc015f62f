# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz. It exists as two blocks: the base `hymettus_cbf` at 6 taps per branch with 12 SRAM macros, and the derivative `hymettus_cbf_t8` at the planned 8 taps with 14 macros and the hop guard in its RTL.

![Routed block](runs/layout.png)

The picture is the GDS of the base revision from run 15, metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Release 1.1 (tag `v1.1`)

Release 1.1 adds the derivative `hymettus_cbf_t8` (specification, section 12): 8 taps, 14 macros, the hop guard under `CONTROL` bit 1, truncation with the rounding reserve, and a register stage between the tap capture registers and the multipliers. Its sources are the patch chain in `derivative/hymettus_cbf_t8/`, applied to a copy of the base's sources in `build/hymettus_cbf_t8/source`; the base's files keep their content.

Run 19 was its release build: one `make signoff NUM_THREADS=7 T8_SIGNOFF_ARGS=--release` from an empty build folder on a clean clone of commit `542041c`, which built the base, both ECO revisions and, beside them, the derivative (`runs/19_release_1_1.rst`). It exited 0 after 2 h 21 min:

- Derivative: `SIGNOFF PASS` under `--release`, 29 checks passed, its record check against run 17's rows among them (21 items).
- Base: `SIGNOFF PASS`, 29 checks passed, its record check against release 1.0.1's rows among them; under `--release`, `SIGNOFF PASS`, 29 passed.
- Both ECOs: `SIGNOFF PASS`, 30 checks passed, its record check and `[frozen]` table among them; under `--release`, `SIGNOFF PASS`, 30 passed; the rounding revision passed function, logic, timing, placement and goals (21).
- The project's own checks of every block passed, `make check-abstract` at slow, typical and fast on the base, the revision with both ECOs and the derivative among them; the derivative's views now lie in `build/hymettus_cbf_t8/handoff/`.
- The lock check ran in the project's folder and passed for both levels (2 of 2 items each).

Two earlier builds of 1.1 did not pass. Run 17 (commit `5fec055`) failed `make check-abstract` of the derivative at slow by 1 ps on three ports: `write_timing_model` had counted the constraints' output load twice into every clock-to-output arc, and the models' SDC now leaves it out (`runs/18_release_stopped.rst`, integration notes, section 9.2). Run 18 (commit `20103d0`) was stopped when the derivative's repair stage read -0.042 ns: a fanout buffer that the stage had added was timed without wires. The repair stage now runs a second round, in a session of its own, on the first round's extraction.

Release 1.0.1 (tag `v1.0.1`, run 15, commit `999256d`, `runs/15_release_1_0_1.rst`) remains in the history with release 1.0 (tag `v1.0`, run 13); run 19 gave the base and the revision with both ECOs the same sign-off figures as run 17.

## Targets and results

The figures are the sign-off command's, from run 19 (commit `542041c`), unless the row names another source. The base's and the ECO revision's figures of release 1.0.1 are in `runs/15_release_1_0_1.rst`; the base's route stage is not exactly repeatable at seven threads, and in runs 17 and 19 it came out slightly different from run 15's (setup +0.205 ns against +0.216 ns at the route stage), with the same figures in both, and sign-off's record check passed against 1.0.1's rows.

| Target | Specification | Base | Both ECOs | Derivative `hymettus_cbf_t8` | State |
|---|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns | 7.1428 ns | 7.1428 ns | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.175 ns func, +0.167 ns scan_enable, TNS 0; scan_shift +3.984 ns | +0.157 ns func and scan_enable, TNS 0; scan_shift +3.321 ns | +0.275 ns func and scan_enable, TNS 0; scan_shift +3.940 ns | met |
| Setup, typical and fast | slack >= 0 | +2.085 ns, +2.418 ns | +2.086 ns, +2.419 ns | +2.075 ns, +2.404 ns | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0, and at least 20 ps at fast (project margin) | +0.223 ns slow, +0.099 ns typical, +0.046 ns fast | +0.144 ns slow, +0.086 ns typical, +0.032 ns fast | +0.239 ns slow, +0.125 ns typical, +0.053 ns fast | met |
| Throughput | 2 clocks per output | 2.0000 | 2.0000 | 2.0000 | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | 1,057, spread 0 | 1,058, spread 0 | met |
| Size | 34,000 cells and 12 macros (base), 37,500 and 14 (derivative); size bars 61,500 and 75,000 | 34,366 synthesized, 45,197 placed without fill | 34,615 synthesized (patched RTL), 45,303 placed without fill | 37,767 synthesized (37,469 without buffers and ties, run 17), 14 macros, 49,158 placed without fill | met |
| ECO cells added, moved | at most 250, at most 1% of the base's placed cells (450) | -- | rounding 144 added, 62 removed, 0 resized, 0 moved; hop guard 34, 13, 0, 0 | -- | met |
| Outline | base die 3,393,857 um2 (goal 3,400,000); derivative die at most 3,770,000 um2 | 2,230.08 x 1,485.54 um core | same | 2,336.16 x 1,557.36 um core (1.5001), die 2,356.32 x 1,580.04 um, 3,723,080 um2 | met |
| Starting utilization | 46% +-1 (`make check-targets`, with 12 or 14 macros) | 46.10% (run 15) | -- | 46.11% | met |
| Final utilization | -- | 53.04% | 53.08% | 52.68% | recorded |
| Global-route overflow | 0 at the flow's settings | 0 | -- | 0; tap block at half capacity 58 against the base's 376 (run 16) | met |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | same | no net above Metal5 | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | grid equal to the base's | straps on both, Metal5 over all 14 macros, no TopMetal2 shape | met |
| Static IR drop | 3% per rail | 0.293% VDD, 0.272% VSS | 0.293% VDD, 0.272% VSS | 0.218% VDD, 0.208% VSS | met |
| DRC, LVS | no marker, match | 0 markers; LVS match, 168,650 instances | 0 markers; LVS match, 168,720 instances | 0 markers; LVS match, 182,256 instances | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over | met |
| Clock skew of `clk`, slow | aim 0.35 ns | 0.525 ns | tree frozen | 0.537 ns | open (aim) |
| Port register clock skew | 300 ps, 500 ps with macros | 0.319 ns at slow in the `scan_enable` mode, where every register is a port register | 0.319 ns (`scan_enable` mode) | 0.114 ns func, 0.271 ns `scan_enable`, at slow | met |
| Clock-pin slew, typical | 150 ps | 127 ps | 127 ps | 51 ps | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.616 to 0.875 ns early at slow (`make check-targets`) | tree frozen | 0.519 to 0.818 ns early at slow (`make check-targets`) | met |
| Rounding reserve | format stage at least 2.5 ns; spares at the base's count; strip below 55% | +4.950 ns (`make check-format`); 48 spare gates in the strip, 24 in the control corner; strip 48.9% | -- | +5.020 ns; 48 spare gates in the strip, 24 in the control corner; strip 54.4% | met |
| Equivalence with its RTL | proved | equiv proved; rtl with 119 of 35,801 rotator product points on random cycles, proved by `make check-products` | equiv proved; rtl with 122 of 35,822 points on random cycles, proved by `make check-products` | equiv proved; rtl with 123 of 37,194 rotator product points on random cycles, proved by `make check-products` | met, with the own proof (`signoff/pending`) |
| Scan | 16 chains, flushed | 16 chains, 11,182 flops, 995 shifts (`make checks`) | -- | 16 chains, 11,541 flops, 1,019 shifts (`make scan-shift`) | met |
| Power (workload, typical) | -- | 144.6 mW, clock 51.9 mW | 144.7 mW, clock 51.9 mW | 154.9 mW, clock 54.9 mW | recorded |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC; models within 20 ps of the flat block | all written; every port slack of the slow, typical and fast models within 20 ps of the flat block (`make check-abstract`) | same, all three corners | all written; every port slack of the slow, typical and fast models within 20 ps of the flat block, worst 8, 7 and 10 ps | met |
| Coverage, mutants | 90% lines and branches; mutant bars | as 1.0.1 | -- | 99.3% lines, 98.4% branches; mutants 100% and 100% caught | met |
| Flow's final slack against sign-off | within about 30 ps | setup +0.167 against +0.167, hold fast +0.046 against +0.046 | setup +0.157 against +0.157, hold fast +0.032 against +0.032 | setup +0.275 against +0.275, hold fast +0.053 against +0.053 | met |

## Status

Closed: release 1.1 (run 19, tag `v1.1`): the derivative `hymettus_cbf_t8` has `SIGNOFF PASS` under `--release` in all three modes and every group, the base and the revision with both ECOs kept theirs, and every own check passed, the hand-off models of all three blocks within 20 ps of the flat block among them. The derivative's floorplan was judged at global route before routing (run 16): no overflow at the flow's settings, and a tap block overflow of 58 at half capacity against the base's 376. Release 1.0.1 (run 15) stays closed.

Open:
- Sign-off's `rtl` equivalence leaves the FFT rotators' product registers to random runs on every level (run 19: 119, 122 and 123 registers on the base, the revision with both ECOs and the derivative); `make check-products` stands in and proves them (row `rtl-products`, reason starting `tool:`).
- Hold at fast on the revision with both ECOs is +0.032 ns, since the ECO finish stage repairs hold with no margin; the base holds +0.046 ns and the derivative +0.053 ns. The ECO finish stage has no second repair round: its buffers are judged without wires as the repair stage's were in run 18; both ECO revisions passed in runs 17 and 19.
- Clock skew of `clk` is 0.525 ns (base) and 0.537 ns (derivative) at slow, against an aim of 0.35 ns (`runs/11_clock_tree_trial.rst` gives the trial that cost setup). The tree is left as built because balancing it cost 0.21 ns of setup at the route stage on the base; which paths gain from the imbalance has not been analysed path by path.
- The route stage is not exactly repeatable at seven threads on this host: builds of the same inputs gave two outcomes on the base (runs 15 and 18 against runs 17 and 19) and on the derivative (runs 17 and 19 against run 18).
- The hand-off models' largest remaining differences from the flat block are at inputs, 15 ps at `hop_strobe` on the base at slow, where the block's `clk` net reaches its tree roots about 0.06 ns apart and the model has one clock pin (integration notes, section 9.3).
- The derivative's switch strip is 54.4% dense, below the 55% of the rounding reserve but close to it (base 48.9%).
- The patched bench cannot reach exactly full-scale samples at the gain stage, and a write of `HOP_GUARD` exactly at the deciding cycle is not among the directed cases (`doc/design_review.rst`, finding 24).
- The edge-row floorplan of the base, better under reduced routing capacity, is not adopted (`runs/floorplan_comparison.rst`); at 8 banks it does not fit.

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result and which the project needs), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the bench and coverage of each ECO revision, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the same function group, flow through placement, `--early` run and floorplan check for the derivative on its patched copy, the kept-bit check, the four-state reset check, and the self-test of those two checks; on commit `9d11c2f` its 17 steps passed in 1,179 s of step time on this host with nothing else running (1,103 s on `1f13e8b`) |
| `make signoff` | the release build: the base to GDS, its clock tables, its whole sign-off beside both ECO stages and their sign-off, the hand-off views of the base and of the revision with both ECOs, and the project's own checks, and beside all of it the derivative to GDS with its sign-off, views and checks (`make t8-level-signoff`); fails if any part fails (`SIGNOFF_ARGS=--record` writes the base's and the ECO revisions' rows of `runs/signoff.csv`, `T8_SIGNOFF_ARGS=--record` the derivative's; `T8_SIGNOFF_ARGS=--release` makes the derivative's run a release run, as in run 19) |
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
