# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz.

![Routed block](runs/layout.png)

The picture is the GDS of run 06 (`make signoff` from an empty build folder, flow of commit `dc61ad3`), metals and cell outlines only. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Targets and results

The figures below are the sign-off command's, from the whole run 06 (both modes, every group; `runs/06_second_pass.rst`), unless the row names another run. Run 06 built the flow of commit `dc61ad3` on the RTL of `112c468`. The block is **not signed off**: that run ended `SIGNOFF FAIL`, with the items of `signoff/pending` open.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns in `func` | run 06, `dc61ad3` | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.143 ns (func); +3.346 ns (scan_shift) | run 06, `dc61ad3` | met |
| Hold, all corners, 50 ps uncertainty | slack >= 0 | +0.101 ns slow, +0.064 ns typical, +0.017 ns fast | run 06, `dc61ad3` | met |
| Throughput | 2 clocks per output | 2.0000 | run 06 (bench), `dc61ad3` | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057, spread 0 | run 06 (bench), `dc61ad3` | met |
| Size | about 31,000 cells | 34,132 synthesized cells at TAPS 6 (12 macros); 45,286 placed instances without fill | run 06, `dc61ad3` | nearest TAPS, 10% over |
| Outline | 1.5:1, east-west long | 2,230.08 x 1,485.54 um (1.5012) core, 2,250.24 x 1,508.22 um die | run 06, `dc61ad3` | met |
| Starting utilization | 46% | 46.04% | run 06 (`make check-targets`), `dc61ad3` | met |
| Final utilization | -- | 53.18% | run 06, `dc61ad3` | recorded |
| Signal layers | Metal1 to Metal5 | no net above Metal5 | run 06, `dc61ad3` | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on both, no TopMetal2 shape | run 06 (`make check-targets`), `dc61ad3` | met |
| Static IR drop | 3% per rail | 0.286% on VDD, 0.278% on VSS | run 06, `dc61ad3` | met |
| DRC, LVS | no marker, match | 0 DRC markers (862 rules); LVS match, 168,275 instances | run 06, `dc61ad3` | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 slew and 6 capacitance misses at slow, worst 2.861 ns against 2.507 ns and 352.9 fF against 300 fF | run 06, `dc61ad3` | open |
| Port register clock skew | 300 ps, 500 ps with macros | 0.379 ns at slow (with macros: 0.5 ns) | run 06, `dc61ad3` | met |
| Clock-pin slew, typical | 150 ps | 63 ps | run 06, `dc61ad3` | met |
| SRAM clock lead | 0.5 to 1.0 ns early | 0.379 to 0.946 ns early at slow; map macro 2 and both page macros under 0.5 ns | run 06 (`make clocks`), `dc61ad3` | open |
| Spare gates, clock leaves, density in the switch strip and the control corner | six kinds; six sinks; below 55% | 72 gates of all six kinds; no leaf over six sinks; 48.3% and 20.3% | run 06 (`make check-targets`), `dc61ad3` | met |
| Format stage setup slack | at least 2.5 ns | +5.105 ns | run 06 (`make check-format`), `dc61ad3` | met |
| Power (workload, typical) | -- | 145.3 mW, clock 52.5 mW | run 06, `dc61ad3` | recorded |

## Status

The RTL is frozen at commit `112c468` (`doc/specification.rst`, section 11); an RTL change now needs a reason from a report, a review or a failing test, recorded in `runs/`.

Closed in run 06: every sign-off check except `electrical` passed in both modes, among them timing at all corners, DRC, LVS, IR drop, crossings, equivalence, gate-level simulation, coverage and mutants. The stale rows of the pending list that run 06 reported were removed.

Open:
- `electrical` (2 slew and 6 capacitance misses at slow, worst 2.861 ns against 2.507 ns and 352.9 fF against 300 fF), each a row of `signoff/pending` with its cause.
- The SRAM clock lead of three macros lies outside the plan's window after routing (0.379 to 0.946 ns early at slow; map macro 2 and both page macros under 0.5 ns); the tree stage sets it on the placement estimate, which reads the registers' tree 0.55 ns slower than extraction. A retune on extraction in the finish stage is the next step (`runs/06_second_pass.rst`).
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
| `make final` | repair on extraction, fill, final netlist, DEF and GDS |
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
