# Hymettus-CBF

Hymettus-CBF is one slice of the receive channelizer and beam-to-port routing switch of a payload processor. It takes eight down-converter lanes of 12-bit complex samples, splits each lane into 32 subchannels with a polyphase filter bank and a 32-point FFT, and routes the 256 subchannel samples of every frame to 256 output slots, with a gain per slot, under one of four hop maps. A 210-bit downlink bus of the neighbouring slice passes through on two register stages. The block is closed flat in IHP SG13G2 at 140 MHz.

![Routed block](runs/layout.png)

The picture is the GDS of the full run from placement (`make final`, 35 minutes on 8 threads), metals and cell outlines only. That run's own figures, not yet read by the sign-off command: setup +0.512 ns slow, hold +0.182 ns slow and +0.039 ns fast (nominal extracted RC), 0 router DRC, 0 antennas, 52.08% utilization, 43,940 cells without fill, and register clock arrivals at ports up to 0.489 ns from the mean, over the sign-off limit of 300 ps. The tap banks are at the west, the FFT fills the centre around the north-south crossing channel of the downlink bus, and the page and map banks stand in the east column.

## Targets and results

The figures below come from the runs named, on the commits given. Run 03 is the sign-off command on the first routed database (RTL of `112c468`); the bench figures are the sign-off bench check on commit `1ea90e0`. The block is **not signed off**: no whole sign-off run has passed yet.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock | 140 MHz (7.1428 ns) | 7.1428 ns in both SDC modes | run 03, `112c468` | met |
| Setup, slow corner, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.315 ns (extracted) | run 03, `112c468` | met |
| Hold, slow and fast, 50 ps uncertainty | slack >= 0 | -0.042 ns slow, -0.054 ns fast, 120 endpoints | run 03, `112c468` | open |
| Throughput | 2 clocks per output | 2.0000 | bench, `1ea90e0` | met |
| Latency, first input to first routed output | at most 1,200, fixed | 1,057 in all 22 measurements | bench, `1ea90e0` | met |
| Size | about 31,000 cells | 34,132 synthesized at TAPS 6 (12 macros) | run 03, `112c468` | nearest TAPS, 10% over |
| Outline | 1.5:1, east-west long | 2,229.12 x 1,485.54 um core (1.5005), 2,249.28 x 1,508.22 um die | run 02, `a5f2c3e` | met |
| Starting utilization | 46% | 46.02% | run 02, `a5f2c3e` | met |
| Signal layers | Metal1 to Metal5 | sign-off routing check passed | run 03, `112c468` | met |
| Supply | Metal5 and TopMetal1, nothing on TopMetal2 | straps on Metal5 and TopMetal1, no TopMetal2 shape | `make check-targets` on the stitched database of the placement run | met before routing |
| Static IR drop | 3% per rail | not measured: supply pins of late buffers unconnected | run 03 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 104 slew and 64 capacitance misses on SRAM pins | run 03 | open |
| DRC, LVS | no marker | not run: no GDS streamed yet | -- | open |
| Power (estimate, RTL-level activity of the workload) | -- | 75.0 mW, whole workload run | run 03 | recorded |

## Status

Closed and checked on every landing by `make ci`: the reference model's self-test, the test inputs, `signoff run --only lock,design,bench,coverage,mutants` (all twelve bench runs, coverage over 90% of lines and branches, mutants caught to the bars), the flow through placement with its own checks, `signoff run --early` on the placed database, the floorplan check, the kept guard bits and the four-state reset check.

Open, each a row of `signoff/pending` with its figure: hold at the port and scan paths, slew and capacitance at the SRAM pins, supply pins of late buffers and with them the IR drop, the reset form of the `test_mode` bypass, DRC, LVS, gate-level simulation and the run record. The planned floorplan was kept for the first full pass; the edge-row alternative routed with less overflow under reduced capacity and its adoption is open (`runs/floorplan_comparison.rst`). The register port is specified and verified only at the functional clock ratio and at a ten times slower `clk` (`doc/design_review.rst`, finding 15). The RTL is not yet frozen, and the two ECOs and the hand-off views are not started.

## Using the repository

The tools needed are those of the machine image: `signoff` (the sign-off command, which judges every result), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, document parse, test cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the kept-bit check and the four-state reset check |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement |
| `make final` | fill, final netlist, DEF and GDS (`flow/finish.tcl`, `flow/stream_gds.py`) |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the own checks |
| `make route` | scan stitching, clock trees with the early SRAM clock, timing repair at both corners, global and detailed routing |
| `make clocks` | insertion delay, skew and SRAM clock offset per corner (`scripts/report_clocks.tcl`) |
| `make checks` | the project's own checks: kept guard bits, four-state reset check, scan flush, requirement targets |

`make ci` is the test command. A GDS was streamed once by `make final` on the routed database of the first full pass, but no sign-off run has read it yet, so DRC and LVS are still open. Every stage writes a checkpoint under `build/hymettus_cbf/` and is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the generated coefficient and twiddle tables |
| `tb/`, `tests/` | top-level testbench, generated test inputs (`tests/cases/`), unit benches, scan and reset check benches |
| `model/` | bit-exact reference model, coefficient generator and its self-test |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make settings |
| `scripts/` | own checks and the landing check driver |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, test plan |
| `runs/` | run table and run records |
