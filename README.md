# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells,
and then taken through a kit-update ECO. A 130 MHz speed grade (`clk_dsp`, 7.69 ns) is built from
the same RTL in the kit update's restricted kit, on the same footprint.

![Speed grade layout, run R23](runs/pictures/r23_fast_final.png)

## Status

Release 1.2 is commit 284174c, and all three levels are signed off. It adds the speed grade
`freeport_azr_fast`, the same RTL closed with `clk_dsp` at 7.69 ns (130 MHz) in the kit update's
restricted kit, on release 1.1's outline, pins, pin order and grid. The frozen level `freeport_azr` and the ECO level
`freeport_azr_eco` are release 1.1's, with the same figures. Run R24 recorded the figures of all
three levels in `runs/signoff.csv`. Run R25 was `make signoff` with the release bars
(`RELEASE=--release`) from a clean checkout of 284174c. It gave SIGNOFF PASS for `freeport_azr`
(30 passed), `freeport_azr_eco` (31 passed) and `freeport_azr_fast` (31 passed), with the power
and area goals and the record check, and every own script and its failure test passed (record
"Release 1.2"). Every sign-off figure of R25 equals R24's. Later commits change only run records,
documents and this README. `signoff/pending` is empty.

| Workload power | Release 1.0 (55e7b85, R17) | Release 1.1 (a2c3ed1, R21 and R22) | Release 1.2 (284174c, R24 and R25) | Goal |
|---|---|---|---|---|
| `freeport_azr`, 117.5 MHz | 55.57 mW | 46.55 mW | 46.55 mW | <= 47.2 mW |
| `freeport_azr_eco`, 117.5 MHz | 56.71 mW | 47.73 mW | 47.73 mW | <= 48.2 mW |
| `freeport_azr_fast`, 130 MHz | | | 51.50 mW | <= 55.4 mW |

Release 1.1 (commit a2c3ed1) and release 1.0 (commit 55e7b85) stay buildable from their own
commits.

Left open: DRC density rules and the kit's extra rules (sign-off does not run them at this size),
the inside of the SRAM macros in DRC and LVS, glitch power, equivalence with `scan_en` at 1, and
three surviving mutants with the reasons given in the verification document. The targets with
the least margin are hold at the ECO level's AHB write-data input (`hwdata[30]`, +0.001 ns),
setup at the frozen level's read-data output (`hrdata[1]`, +0.055 ns), and at the speed grade the
history read of bank 0 (+0.152 ns), hold at the range input (`rx_sol`, +0.058 ns) and the load of
the read-capture register `g_bank[4].u_bank.read_data[18]` (296.1 of 300 fF at the slow corner).

## Targets and results

Figures come from run R24, in the working tree of commit acda70c, whose layout stages and RTL are
those of 284174c (record "Release 1.2"), unless stated. R25 gave the same sign-off figures at every level,
and the frozen and ECO levels gave the same as release 1.1's R21. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with 5% OCV and the specification's uncertainty (0.26 ns setup, 50 ps hold),
unless stated. The ECO and speed grade figures are at the kit update's capacitance.

| Target | Limit | Frozen | ECO | Speed grade |
|---|---|---|---|---|
| Clocks and modes | `clk_dsp` 8.51 ns (7.69 ns at the speed grade), `clk_fab` 16.0 ns, shift 40 ns; modes func and shift | both modes timed, 0 unconstrained endpoints | same | same, `clk_dsp` at 7.69 ns |
| Setup slack, slow corner, func / shift | >= 0 | +0.055 / +2.325 ns | +0.621 / +2.151 ns | +0.152 / +1.568 ns |
| Hold slack, fast corner, func / shift | >= 0 | +0.045 / +0.045 ns | +0.001 / +0.001 ns | +0.058 / +0.058 ns |
| Range input budget, west | 3.4 ns in and out | set in the SDC and met (sign-off `sdc` and `slack`) | met | met |
| Resampled output budget, east | 3.8 ns in and out | met | met | met |
| AHB-Lite budget, north | 8.0 ns in and out | met, worst `hrdata` setup +0.055 ns | met | met, worst `hrdata` setup +0.256 ns |
| Clock pins at the southwest corner | southwest | `clk_dsp` and `clk_fab` at x 30.72 and 33.12 um on the south edge; pin sides held by the floorplan check | unchanged (`[frozen]` pins: 0 changes) | unchanged (`[frozen]` pins: 0 changes) |
| `clk_dsp` insertion, slow / typical / fast | <= 3.0 ns | 2.452 / 1.601 / 1.102 ns | 2.516 / 1.647 / 1.135 ns | 2.450 / 1.591 / 1.091 ns |
| `clk_dsp` skew, slow / typical / fast | <= 0.6 ns | 0.451 / 0.324 / 0.230 ns | 0.463 / 0.337 / 0.242 ns | 0.429 / 0.314 / 0.225 ns |
| `clk_fab` insertion, slow / typical / fast | none | 1.683 / 1.075 / 0.734 ns | 1.872 / 1.206 / 0.820 ns | 1.850 / 1.179 / 0.793 ns |
| `clk_fab` skew, slow / typical / fast | none | 0.411 / 0.270 / 0.191 ns | 0.555 / 0.375 / 0.262 ns | 0.542 / 0.346 / 0.228 ns |
| Hold-buffer share of cell area | < 8% | 0.29% | 0.37% | 0.31% |
| Outline, 1.5:1 at 52% starting utilization | die 2,634,000 to 2,640,000 um2, 1.485 to 1.515 | 1,981.92 x 1,330.56 um (2,637,063 um2, 1.4895), 51.8% at the floorplan | unchanged (`[frozen]` outline: 0 changes) | unchanged (`[frozen]` outline: 0 changes), 52.0% at the floorplan |
| Outline, pins, pin order and grid of release 1.1 | unchanged | LEF outline, pins and obstructions equal release 1.1's (`scripts/compare_lef.py`) | LEF equal release 1.1's | LEF equal release 1.1's frozen level's; macros, rows and supply wires equal the frozen layout's (`eco/check_floorplan.tcl`) |
| Signal layers, grid layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 unused | 0 nets above Metal5, grid on Metal1, Metal5, TopMetal1, no TopMetal2 shape | unchanged grid (TopMetal1 and TopVia1: 0 changes) | unchanged grid (TopMetal1 and TopVia1: 0 changes) |
| Static IR drop, worst rail | <= 2.5% | 0.16% (2.0 mV) | 0.16% (2.0 mV) | 0.09% (1.1 mV) |
| Latency, history address to output register | <= 9 cycles | 7 (RTL assertion, every bench run) | same RTL | same RTL |
| Throughput within output lines | 1 sample per cycle | 1,000 per 1,000 cycles (bench workload) | same RTL | 1,000 per 1,000 cycles (workload at 7.69 ns) |
| Size | about 31,000 cells | 31,392 logic cells, 5,157 registers | 31,392 logic cells, 5,157 registers | 31,359 logic cells, 5,157 registers |
| DRC, LVS, antenna, routing | clean | clean, 0 markers | clean, 0 markers | clean, 0 markers |
| Load, slew and fanout limits | Liberty limits | met, worst load 284.1 fF of 300 | met, worst load 263.5 fF of 300 | met, worst load 296.1 fF of 300 |
| Register clock-pin slew at typical | <= 150 ps | 100 ps | 105 ps | 121 ps |
| Banned instances | none at the ECO and speed grade | | 0 | 0 (built without them) |
| ECO: change share beyond one-for-one swaps | <= 8% | | 0.44% (195 of 44,439 cells, beside 7,986 swaps) | |
| ECO: floorplan, macros, pins and grid unchanged | unchanged | | pins, pin order, outline, TopMetal1 kept (sign-off); macros, rows, halos, blockages and supply wires equal (`eco/check_floorplan.tcl`) | |
| Coverage, lines and branches | >= 90% | 99.7%, 99.6% | same RTL | same RTL |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | same RTL | same RTL |
| Power, workload | goal <= 47.2 / 48.2 / 55.4 mW | 46.55 mW | 47.73 mW | 51.50 mW at 130 MHz |
| Cell area | goal <= 742,423 / 758,149 / 758,149 um2 | 701,322 um2 | 717,354 um2 | 717,653 um2 |

CI runs `make ci` on every commit that lands. It takes 8 to 12 minutes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `freeport_azr` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own `flow.sdc` |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to GDS, and the hand-off views |
| `eco/` | The kit update: derivation and check of the restricted kit, the ECO script and its checks |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `signoff/` | Sign-off configurations of the three levels, locked limits, feed points and open items |
| `doc/` | Specification, interface, integration notes, verification, design review |
| `runs/` | Table of runs, a record of each run that decided something, and sign-off figures |

## Required tools

The flow uses the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`). Sign-off is the installed `signoff` command, which is required: only
its SIGNOFF PASS signs a level off.

## Commands

CI (`.ci/run`) calls `make ci`, the project's test command.

| Command | What it does |
|---|---|
| `make ci` | `make test`, the flow through detailed placement, the floorplan check and its failure test, `signoff run --early` on the placed frozen level and on the ECO level's swapped netlist, the restricted kit's check of that netlist and its failure test (one banned cell put in), the four-state reset simulation, the restricted kit's check and its failure test, and the speed grade through detailed placement with its floorplan check and early run |
| `make test` | The lock, design, testbench, coverage and mutant checks of `signoff` |
| `make dplace`, `make gds` | The frozen level through detailed placement, or through routing and the GDS, each stage saved in `build/freeport_azr/` |
| `make LEVEL=freeport_azr_fast gds` | The speed grade, synthesized in `build/flow_fast` and laid out in `build/freeport_azr_fast/` |
| `make read-paths`, `scripts/path_classes.tcl` | Reports of a level's final layout: the read path out of each macro by part, and the worst path of each path class |
| `make kit`, `make kit-check` | The restricted kit of the kit update in `build/kit`, and its check against the installed one |
| `make eco`, `make eco-checks` | The ECO on the frozen layout in `build/freeport_azr_eco`, and its own checks (banned cells, change share, floorplan and grid, clock insertion and skew, hold share) |
| `make cts-power` | Workload power of the clock tree stage by group, tree level, master and clock gate, with the activity of an earlier sign-off run (`ACTIVITY=...`) |
| `make views-compare BASE_VIEWS=DIR` | Outline, pins and obstructions of each level's abstract against the views of another build, such as release 1.1's; the speed grade's against that build's frozen level |
| `make views`, `make views-check` | Hand-off views of every level in `build/views/<level>/` (GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist, pin order), and their check |
| `make -j 3 -k signoff` | All three levels from a clean checkout to GDS, every own script with its failure test, then `signoff` on each level and the worst-path excerpts. `RECORD=--record` writes the figures into `runs/signoff.csv`; `RELEASE=--release` judges the release bars, in a run of its own |

`build/` is not committed; each stage reruns when the content of its inputs changes.
