# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz. It exists as two blocks: the base `hymettus_cbf` at 6 taps per branch with 12 SRAM macros, and the derivative `hymettus_cbf_t8` at the planned 8 taps with 14 macros and the hop guard in its RTL.

![Routed block](runs/layout.png)

The picture is the GDS of the base revision from run 15, metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Release 1.2 (tag `v1.2`)

Release 1.2 recovers power on the derivative `hymettus_cbf_t8`, the next tape-out (specification, section 12.7). Its workload power at typical falls from 154.9 mW to 93.60 mW, and its clock network's from 54.9 mW to 21.49 mW (run 21), against goals of 130 mW and 28 mW in its locked limits. Two changes carry it: each FFT delay line is four interleaved sub-lines with a clock gate each (patch `05_line_interleave`), so a line flop is clocked at one input in four, and the clock tree is built from `sg13g2_buf_4` leaves, `sg13g2_buf_8` branches and `sg13g2_buf_16` roots with no dummy loads, its late split sized to each group's load. The block's behaviour, ports, outline and macros are those of 1.1, and the base and the revision with both ECOs stay as released. The power record with the trials is `runs/20_power_recovery.rst`.

The derivative's rows of `runs/signoff.csv` were renewed from a build of commit `92113e4` (run 21r: `make t8-level-signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` on a clean clone, 16:21 to 17:36): `SIGNOFF PASS`, 28 checks passed, with both power goals met (93.57 mW, clock 21.49 mW), and every own check of the level passed, `make t8-check-abstract` at all three corners among them. Commit `993f792` adds those rows and the run records to it.

Run 21 was its release build: one `make signoff NUM_THREADS=7 T8_SIGNOFF_ARGS=--release` from an empty build folder on a clean clone of commit `993f792`, started at 18:26 (`runs/21_release_1_2.rst`). It exited 0 at 20:26, after 2 h 00 min:

- Derivative: `SIGNOFF PASS` under `--release`, 29 checks passed, its record check against run 21r's rows among them (21 items), with 93.60 mW and 21.49 mW against the goals.
- Base: `SIGNOFF PASS`, 29 checks passed, its record check against release 1.0.1's rows among them, with run 19's figures.
- Both ECOs: `SIGNOFF PASS`, 30 checks passed, its record check and `[frozen]` table among them; the rounding revision passed function, logic, timing, placement and goals (21).
- The project's own checks of every block passed, `make check-abstract` at slow, typical and fast on the base, the revision with both ECOs and the derivative among them; the derivative's views lie in `build/hymettus_cbf_t8/handoff/`.
- The lock check ran in the project's folder and passed (LOCK PASS).

An earlier start of the same command (17:33) failed at about 18:24, when the host's disk filled with this project's own trial builds: the base's repair stage, the derivative's hand-off and its sign-off run stopped with "No space left on device". The trial builds were deleted before run 21.

Release 1.1 (tag `v1.1`, run 19, commit `542041c`, `runs/19_release_1_1.rst`) added the derivative; its figures, the derivative's among them, stay in its run record. Release 1.0.1 (tag `v1.0.1`, run 15) and release 1.0 (tag `v1.0`, run 13) remain in the history.

## Targets and results

The figures are the sign-off command's, unless the row names another source. The base's and the revision with both ECOs' are from run 19 (commit `542041c`), and the derivative's from run 21 (commit `993f792`), release 1.2's release build. The base's and the ECO revision's figures of release 1.0.1 are in `runs/15_release_1_0_1.rst`, and the derivative's of release 1.1 in `runs/19_release_1_1.rst`.

| Target | Specification | Base | Both ECOs | Derivative `hymettus_cbf_t8` | State |
|---|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns | 7.1428 ns | 7.1428 ns | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.175 ns func, +0.167 ns scan_enable, TNS 0; scan_shift +3.984 ns | +0.157 ns func and scan_enable, TNS 0; scan_shift +3.321 ns | +0.196 ns func and scan_enable, TNS 0; scan_shift +3.078 ns | met |
| Setup, typical and fast | slack >= 0 | +2.085 ns, +2.418 ns | +2.086 ns, +2.419 ns | +2.233 ns, +2.508 ns | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0, and at least 20 ps at fast (project margin) | +0.223 ns slow, +0.099 ns typical, +0.046 ns fast | +0.144 ns slow, +0.086 ns typical, +0.032 ns fast | +0.121 ns slow, +0.085 ns typical, +0.042 ns fast | met |
| Throughput | 2 clocks per output | 2.0000 | 2.0000 | 2.0000 | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | 1,057, spread 0 | 1,058, spread 0 | met |
| Size | 34,000 cells and 12 macros (base), 37,500 and 14 (derivative); size bars 61,500 and 75,000 | 34,366 synthesized, 45,197 placed without fill | 34,615 synthesized (patched RTL), 45,303 placed without fill | 38,224 synthesized, 14 macros, 50,034 placed without fill | met |
| ECO cells added, moved | at most 250, at most 1% of the base's placed cells (450) | -- | rounding 144 added, 62 removed, 0 resized, 0 moved; hop guard 34, 13, 0, 0 | -- | met |
| Outline | base die 3,393,857 um2 (goal 3,400,000); derivative die at most 3,770,000 um2 | 2,230.08 x 1,485.54 um core | same | 2,336.16 x 1,557.36 um core (1.5001), die 2,356.32 x 1,580.04 um, 3,723,080 um2 | met |
| Starting utilization | 46% +-1 (`make check-targets`, with 12 or 14 macros) | 46.10% (run 15) | -- | 46.28% (`make t8-check-targets`) | met |
| Final utilization | -- | 53.04% | 53.08% | 51.27% | recorded |
| Global-route overflow | 0 at the flow's settings | 0 | -- | 0; tap block at half capacity 58 against the base's 376 (run 16) | met |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | same | no net above Metal5 | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | grid equal to the base's | straps on both, Metal5 over all 14 macros, no TopMetal2 shape | met |
| Static IR drop | 3% per rail | 0.293% VDD, 0.272% VSS | 0.293% VDD, 0.272% VSS | 0.181% VDD, 0.186% VSS | met |
| DRC, LVS | no marker, match | 0 markers; LVS match, 168,650 instances | 0 markers; LVS match, 168,720 instances | 0 markers; LVS match, 188,552 instances | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over | met |
| Clock skew of `clk`, slow | aim 0.35 ns | 0.525 ns | tree frozen | 0.549 ns | open (aim) |
| Port register clock skew | 300 ps, 500 ps with macros | 0.319 ns at slow in the `scan_enable` mode, where every register is a port register | 0.319 ns (`scan_enable` mode) | 0.258 ns func, 0.287 ns `scan_enable`, at slow | met |
| Clock-pin slew, typical | 150 ps | 127 ps | 127 ps | 120 ps | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.616 to 0.875 ns early at slow (`make check-targets`) | tree frozen | 0.564 to 0.826 ns early at slow (`make t8-check-targets`) | met |
| Rounding reserve | format stage at least 2.5 ns; spares at the base's count; strip below 55% | +4.950 ns (`make check-format`); 48 spare gates in the strip, 24 in the control corner; strip 48.9% | -- | +4.881 ns; 48 spare gates in the strip, 24 in the control corner; strip 50.1% | met |
| Equivalence with its RTL | proved | equiv proved; rtl with 119 of 35,801 rotator product points on random cycles, proved by `make check-products` | equiv proved; rtl with 122 of 35,822 points on random cycles, proved by `make check-products` | equiv proved; rtl with 121 of 37,194 rotator product points on random cycles, proved by `make check-products` | met, with the own proof (`signoff/pending`) |
| Scan | 16 chains, flushed | 16 chains, 11,182 flops, 995 shifts (`make checks`) | -- | 16 chains, 11,541 flops, 1,019 shifts (`make scan-shift`) | met |
| Power (workload, typical) | derivative at most 130 mW, clock network at most 28 mW (release 1.2 goals); base and ECOs recorded | 144.6 mW, clock 51.9 mW | 144.7 mW, clock 51.9 mW | 93.60 mW, clock 21.49 mW | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC; models within 20 ps of the flat block | all written; every port slack of the slow, typical and fast models within 20 ps of the flat block (`make check-abstract`) | same, all three corners | all written; every port slack of the slow, typical and fast models within 20 ps of the flat block, worst 4, 3 and 3 ps | met |
| Coverage, mutants | 90% lines and branches; mutant bars | as 1.0.1 | -- | 99.3% lines, 98.4% branches; mutants 100% and 100% caught (patched copy, 01 to 05) | met |
| Flow's final slack against sign-off | within about 30 ps | setup +0.167 against +0.167, hold fast +0.046 against +0.046 | setup +0.157 against +0.157, hold fast +0.032 against +0.032 | setup +0.196 against +0.196, hold fast +0.042 against +0.042 | met |

## Status

Closed: release 1.2 (run 21, tag `v1.2`): the derivative `hymettus_cbf_t8` has `SIGNOFF PASS` under `--release` in all three modes with both power goals met (93.60 mW against 130, clock 21.49 mW against 28), the base and the revision with both ECOs kept `SIGNOFF PASS` with their record checks against release 1.0.1, and every own check passed, the hand-off models of all three blocks within 20 ps of the flat block among them. Releases 1.1 (run 19) and 1.0.1 (run 15) stay closed.

Open:
- Sign-off's `rtl` equivalence leaves the FFT rotators' product registers to random runs on every level (runs 21 and 22: 119 of 35,801 compare points on the base, 122 of 35,822 on the revision with both ECOs, 121 of 37,194 on the derivative; run 22 retried the check with sign-off 1.6d on new builds); `make check-products` stands in and proves them (row `rtl-products`, reason starting `tool:`).
- Hold at fast on the revision with both ECOs is +0.032 ns, since the ECO finish stage repairs hold with no margin; the base holds +0.046 ns. The ECO finish stage has no second repair round: its buffers are judged without wires as the repair stage's were in run 18; both ECO revisions passed in runs 17, 19 and 21.
- Clock skew of `clk` at slow is 0.525 ns on the base and 0.549 ns on the derivative, against an aim of 0.35 ns. The trees are left as built, as the derivative's plan asks: balancing the base's tree cost 0.21 ns of setup at the route stage (`runs/11_clock_tree_trial.rst`), and the derivative's smaller cells lengthened its insertion delay.
- The stitch stage is not exactly repeatable, and with it the stages after it: from identical inputs it gave two outcomes on the base (runs 15 and 18 against runs 17 and 19) and on the derivative (runs 17 and 19 against run 18). The two first differ at the stitch stage's last command, `optimize_mirroring`, which mirrored one flop differently (`u_fft32_sdf.stage0.line[909]` on the base, `line[3980]` on the derivative); the stages before it wrote byte-identical databases, and the route stage gave identical logs whenever its inputs were equal. The cause lies in OpenROAD 26Q2: in a session with several threads, `optimize_mirroring` orders nets of equal wire length by their memory addresses, and reruns of the stitch stage at four threads gave both outcomes, at one thread one outcome each time. OpenROAD's pull request 10573 ("dpl: make optimize_mirroring deterministic") adds a tie-break on the net's id; the installed build behaves as before it. The stitch stage's sort of two tie nets by their handles, which also spell addresses, changes the database ids from run to run without changing the DEF; with it, one rerun at one thread gave the other outcome, so a one-thread stitch stage alone is no cure, and neither change was made for this release.
- Three clock leaves of the derivative hold seven sinks, all downlink output registers (`dl_out`), where the plan asks six at port registers: the tree stage's port-register alignment moves a register onto a leaf that the tree builder had filled to six. Sign-off's fanout limit of 8 holds; the alignment does not yet look at a tap's load (runs 21r and 21).
- The hand-off models' largest remaining differences from the flat block are at inputs, 15 ps at `hop_strobe` on the base at slow, where the block's `clk` net reaches its tree roots about 0.06 ns apart and the model has one clock pin (integration notes, section 9.3).
- The derivative's switch strip is 50.1% dense, below the 55% of the rounding reserve (base 48.9%).
- The registers that load on an enable stay on ungated clocks. Gating the paying groups (patch 06 in commit `8cd8d43`) saved 2.1 mW on candidate B, but its gated subtrees came early and left the `scan_enable` port-register spread at 0.489 ns against 0.5 ns, and a second build's clock table at slow put a register 0.510 ns before the mean (`runs/20_power_recovery.rst`).
- The power estimate reads the tree stage about 3% high in total and 7% high on the clock against sign-off's figure after routing, since global-route parasitics carry more wire than the extraction; it reads the SRAMs through a copy of the kit's typical view with a register on the read data, without which OpenSTA gives the read data no activity.
- The patched bench cannot reach exactly full-scale samples at the gain stage, and a write of `HOP_GUARD` exactly at the deciding cycle is not among the directed cases (`doc/design_review.rst`, finding 24).
- The edge-row floorplan of the base, better under reduced routing capacity, is not adopted (`runs/floorplan_comparison.rst`); at 8 banks it does not fit.

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result and which the project needs), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the bench and coverage of each ECO revision, the flow through placement, `signoff run --early` on the placed database, the floorplan check (its chain item holds the chain setting, the scan ports and the scan flops' clocks on the placed database, and traces each chain from port to port on a stitched one given as `CHECK_DB`), the same function group, flow through placement, `--early` run and floorplan check for the derivative on its patched copy, the kept-bit check, the four-state reset check, and the self-test of those two checks; on commit `db26039` its 17 steps passed in 1,593 s of step time on seven cores beside a layout build (1,171 s on `993f792` beside the release build) (1,179 s on `9d11c2f` with nothing else running) |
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
| `make t8-power-estimate`, `make t8-tree-trial` | the workload power of a checkpoint on its own netlist (`ESTIMATE_CHECKPOINT=5_3_cts`, the default, on global-route parasitics, or `6_final` on the extraction), and a tree's cells, levels and timing at global route before repair |
| `make t8-power-split`, `make t8-enable-registers` | sign-off's power table of the level by part, with the clock network by cell size and level, and the registers that load on an enable on ungated clocks with their duty on the workload |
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
