# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz.

![Routed block](runs/layout.png)

The picture is the GDS of run 07 (`make signoff` from an empty build folder, flow of commit `5bda000`), metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Targets and results

The figures below are the sign-off command's, from the whole run 07 (both modes, every group; `runs/07_sram_retune.rst`), unless the row names another run. Run 07 built the flow of commit `5bda000` on the RTL of `112c468`. The block is **not signed off**: that run ended `SIGNOFF OPEN`: 28 checks passed, and `electrical` is open with the two items of `signoff/pending`. Runs 04 to 06 and their records (`runs/index.rst`) show the way there.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns in `func` | run 07, `5bda000` | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.245 ns (func), TNS 0; +3.287 ns (scan_shift) | run 07, `5bda000` | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0 | +0.096 ns slow, +0.075 ns typical, +0.020 ns fast, TNS 0 | run 07, `5bda000` | met |
| Throughput | 2 clocks per output | 2.0000 | run 07 (bench), `5bda000` | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | run 07 (bench), `5bda000` | met |
| Size | about 31,000 cells | 34,132 synthesized cells at TAPS 6 (12 macros); 45,296 placed instances without fill | run 07, `5bda000` | nearest TAPS, 10% over |
| Outline | 1.5:1, east-west long | 2,230.08 x 1,485.54 um (1.5012) core, 2,250.24 x 1,508.22 um die | run 07, `5bda000` | met |
| Starting utilization | 46% | 46.04% | run 07 (`make check-targets`), `5bda000` | met |
| Final utilization | -- | 53.18% | run 07, `5bda000` | recorded |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | run 07, `5bda000` | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | run 07 (`make check-targets`), `5bda000` | met |
| Static IR drop | 3% per rail | 0.280% on VDD, 0.268% on VSS | run 07, `5bda000` | met |
| DRC, LVS | no marker, match | 0 DRC markers (862 rules); LVS match, 168,299 instances | run 07, `5bda000` | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 slew pins and 1 capacitance pin over at slow, worst 3.070 ns against 2.507 ns and 324.1 fF against 300 fF | run 07, `5bda000` | open |
| Port register clock skew | 300 ps, 500 ps with macros | 0.380 ns at slow (with macros: 0.5 ns) | run 07, `5bda000` | met |
| Clock-pin slew, typical | 150 ps | 64 ps | run 07, `5bda000` | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.592 to 0.830 ns early at slow, 0.278 to 0.367 ns at fast | run 07 (`make check-targets`), `5bda000` | met |
| Spare gates, clock leaves, density in the switch strip and the control corner | six kinds; six sinks; below 55% | 72 gates of all six kinds; no leaf over six sinks; 48.5% and 20.3% | run 07 (`make check-targets`), `5bda000` | met |
| Format stage setup slack | at least 2.5 ns | +5.077 ns | run 07 (`make check-format`), `5bda000` | met |
| Power (workload, typical) | -- | 145.3 mW, clock 52.6 mW | run 07, `5bda000` | recorded |

## Status

The RTL is frozen at commit `112c468` (`doc/specification.rst`, section 11); an RTL change now needs a reason from a report, a review or a failing test, recorded in `runs/`.

Closed in run 07: every sign-off check except `electrical` passed in both modes, among them timing at all three corners, DRC, LVS, IR drop, clocks, crossings, equivalence with the synthesized netlist and with the RTL, gate-level simulation, coverage and mutants; and every project check (`make checks`), among them all requirement targets of `make check-targets`.

Open:
- `electrical`: 2 slew pins and 1 capacitance pin at slow (worst 3.070 ns against 2.507 ns, 324.1 fF against 300 fF), rows of `signoff/pending` with their causes. A repair round on the final extraction, in a session of its own, is the next step (`runs/07_sram_retune.rst`).
- The register port is specified and verified only at the functional clock ratio and at a ten times slower `clk` (`doc/design_review.rst`, finding 15).
- The edge-row floorplan, better under reduced routing capacity, is not adopted (`runs/floorplan_comparison.rst`).
- The cell count is 10% over the planned 31,000 even at TAPS 6; the FFT holds 55% of the cells.
- The two ECOs and the hand-off views are not started.

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the kept-bit check, the four-state reset check, and the self-test of those two checks |
| `make signoff` | every stage from synthesis to GDS, the clock tables, the whole sign-off run (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) and the project's own checks; fails if either fails |
| `make place` | synthesis, floorplan, scan replacement, power grid, spare gates, macro input buffers and placement |
| `make route` | scan stitching, clock trees with the early SRAM clock, timing repair at both corners, global and detailed routing |
| `make final` | SRAM clock retune and repair on the route stage's extraction, fill, final netlist, DEF and GDS |
| `make clocks CLOCK_STAGE=6_final` | insertion delay, skew, port registers and SRAM clock lead per corner (`scripts/report_clocks.tcl`) |
| `make checks` | the project's own checks: kept guard bits, four-state reset check, scan flush of the final netlist, requirement targets, format stage slack, and a self-test that puts one fault into a copy of each check's input |

`make ci` is the test command. Every stage writes a checkpoint under `build/hymettus_cbf/` and is redone only when the content of its inputs changes. `signoff run signoff/hymettus_cbf.toml -D layout=build/NAME` reads another build folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the generated coefficient and twiddle tables |
| `tb/`, `tests/` | top-level testbench, generated test inputs (`tests/cases/`), unit benches, scan and reset check benches |
| `model/` | bit-exact reference model, coefficient generator and its self-test |
| `constraints/` | SDC by mode: `func` for the flow, `func_held` for sign-off's functional mode, `scan_shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make settings |
| `scripts/` | own checks, clock tables, the self-test and the landing check driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table, run records, the layout picture and the recorded sign-off figures (`signoff.csv`) |
