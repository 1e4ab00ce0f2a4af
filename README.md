# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells,
and then taken through a kit-update ECO.

![Frozen layout of release 1.1, run R21](runs/pictures/r21_final.png)

## Status

Release 1.1 is commit a2c3ed1, and both levels are signed off. It is a power and area recovery of
release 1.0 with the same function, floorplan, pins and grid: every clock-tree buffer is now sized
to its load. Run R22 was `make signoff` with the release bars (`RELEASE=--release`) from a clean
checkout of that commit. It gave SIGNOFF PASS for `freeport_azr` (30 passed) and
`freeport_azr_eco` (31 passed), power and area goals included, and every own script and its
failure test passed (record "Release 1.1"). Run R21 recorded the figures in `runs/signoff.csv`,
and the record check of R22 found its figures within the bars. Later commits change only run
records and this README. `signoff/pending` is empty.

| Workload power at 117.5 MHz | Release 1.0 (55e7b85, R17) | Release 1.1 (a2c3ed1, R21 and R22) | Goal |
|---|---|---|---|
| `freeport_azr` | 55.57 mW | 46.55 mW | <= 47.2 mW |
| `freeport_azr_eco` | 56.71 mW | 47.73 mW | <= 48.2 mW |

Release 1.0 (commit 55e7b85) stays buildable from its own commit. Its clock tree drew 19.9 of its
55.6 mW with an `sg13g2_buf_16` at every level, against 11.0 mW in release 1.1.

Left open: DRC density rules and the kit's extra rules (sign-off does not run them at this size),
the inside of the SRAM macros in DRC and LVS, glitch power, equivalence with `scan_en` at 1, and
three surviving mutants with the reasons given in the verification document. The targets with
the least margin are hold at the ECO level's AHB write-data input (`hwdata[30]`, +0.001 ns) and
setup at the frozen level's read-data output (`hrdata[1]`, +0.055 ns).

## Targets and results

Figures come from run R21 for both levels (record "Release 1.1"), from commit 94dfe44.
Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV
and the specification's uncertainty (0.26 ns setup, 50 ps hold), unless stated. The ECO figures
are at the kit update's capacitance.

| Target | Limit | Frozen, R21 | ECO, R21 |
|---|---|---|---|
| Clocks and modes | `clk_dsp` 8.51 ns, `clk_fab` 16.0 ns, shift 40 ns; modes func and shift | both modes timed, 0 unconstrained endpoints | both modes timed, 0 unconstrained endpoints |
| Setup slack, slow corner, func / shift | >= 0 | +0.055 / +2.325 ns | +0.621 / +2.151 ns |
| Hold slack, fast corner, func / shift | >= 0 | +0.045 / +0.045 ns | +0.001 / +0.001 ns |
| Range input budget, west | 3.4 ns in and out | set in the SDC and met (sign-off `sdc` and `slack`) | met |
| Resampled output budget, east | 3.8 ns in and out | met | met |
| AHB-Lite budget, north | 8.0 ns in and out | met, worst `hrdata` setup +0.055 ns | met |
| Clock pins at the southwest corner | southwest | `clk_dsp` and `clk_fab` at x 30.72 and 33.12 um on the south edge; pin sides held by the floorplan check | unchanged (`[frozen]` pins: 0 changes) |
| `clk_dsp` insertion, slow / typical / fast | <= 3.0 ns | 2.452 / 1.601 / 1.102 ns | 2.516 / 1.647 / 1.135 ns |
| `clk_dsp` skew, slow / typical / fast | <= 0.6 ns | 0.451 / 0.324 / 0.230 ns | 0.463 / 0.337 / 0.242 ns |
| `clk_fab` insertion, slow / typical / fast | none | 1.683 / 1.075 / 0.734 ns | 1.872 / 1.206 / 0.820 ns |
| `clk_fab` skew, slow / typical / fast | none | 0.411 / 0.270 / 0.191 ns | 0.555 / 0.375 / 0.262 ns |
| Hold-buffer share of cell area | < 8% | 0.29% | 0.37% |
| Outline, 1.5:1 at 52% starting utilization | die 2,634,000 to 2,640,000 um2, 1.485 to 1.515 | 1,981.92 x 1,330.56 um (2,637,063 um2, 1.4895), 51.8% at the floorplan | unchanged (`[frozen]` outline: 0 changes) |
| Outline, macros, pins and grid of release 1.0 | unchanged | LEF outline, pins and obstructions equal (`scripts/compare_lef.py`); macros, rows and supply wires equal (`eco/check_floorplan.tcl`) | LEF outline, pins and obstructions equal |
| Signal layers, grid layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 unused | 0 nets above Metal5, grid on Metal1, Metal5, TopMetal1, no TopMetal2 shape | unchanged grid (TopMetal1 and TopVia1: 0 changes) |
| Static IR drop, worst rail | <= 2.5% | 0.16% (2.0 mV) | 0.16% (2.0 mV) |
| Latency, history address to output register | <= 9 cycles | 7 (RTL assertion, every bench run) | same RTL |
| Throughput within output lines | 1 sample per cycle | 1,000 per 1,000 cycles (bench workload) | same RTL |
| Size | about 31,000 cells | 31,392 logic cells, 5,157 registers | 31,392 logic cells, 5,157 registers |
| DRC, LVS, antenna, routing | clean | clean, 0 markers | clean, 0 markers |
| Load, slew and fanout limits | Liberty limits | met, worst load 284.1 fF of 300 | met, worst load 263.5 fF of 300 |
| Register clock-pin slew at typical | <= 150 ps | 100 ps | 105 ps |
| ECO: banned instances | none | | 0 |
| ECO: change share beyond one-for-one swaps | <= 8% | | 0.44% (195 of 44,439 cells, beside 7,986 swaps) |
| ECO: floorplan, macros, pins and grid unchanged | unchanged | | pins, pin order, outline, TopMetal1 kept (sign-off); macros, rows, halos, blockages and supply wires equal (`eco/check_floorplan.tcl`) |
| Coverage, lines and branches | >= 90% | 99.7%, 99.6% | same RTL |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | same RTL |
| Power, workload at 117.5 MHz | goal <= 47.2 / 48.2 mW | 46.55 mW | 47.73 mW |
| Cell area | goal <= 742,423 / 758,149 um2 | 701,322 um2 | 717,354 um2 |

CI runs `make ci` on every commit that lands. It takes 6 to 9 minutes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `freeport_azr` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own `flow.sdc` |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to GDS, and the hand-off views |
| `eco/` | The kit update: derivation and check of the restricted kit, the ECO script and its checks |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `signoff/` | Sign-off configurations of both levels, locked limits, feed points and open items |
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
| `make ci` | `make test`, the flow through detailed placement, the floorplan check and its failure test, `signoff run --early` on the placed frozen level and on the ECO level's swapped netlist, the restricted kit's check of that netlist and its failure test (one banned cell put in), the four-state reset simulation, and the restricted kit's check and its failure test |
| `make test` | The lock, design, testbench, coverage and mutant checks of `signoff` |
| `make dplace`, `make gds` | The frozen level through detailed placement, or through routing and the GDS, each stage saved in `build/freeport_azr/` |
| `make kit`, `make kit-check` | The restricted kit of the kit update in `build/kit`, and its check against the installed one |
| `make eco`, `make eco-checks` | The ECO on the frozen layout in `build/freeport_azr_eco`, and its own checks (banned cells, change share, floorplan and grid, clock insertion and skew, hold share) |
| `make cts-power` | Workload power of the clock tree stage by group, tree level, master and clock gate, with the activity of an earlier sign-off run (`ACTIVITY=...`) |
| `make views-compare BASE_VIEWS=DIR` | Outline, pins and obstructions of both levels' abstracts against the views of another build, such as release 1.0's |
| `make views`, `make views-check` | Hand-off views of both levels in `build/views/freeport_azr/` and `build/views/freeport_azr_eco/` (GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist, pin order), and their check |
| `make -j 3 -k signoff` | Both levels from a clean checkout to GDS, every own script with its failure test, then `signoff` on each level and the worst-path excerpts. `RECORD=--record` writes the figures into `runs/signoff.csv`; `RELEASE=--release` judges the release bars, in a run of its own |

`build/` is not committed; each stage reruns when the content of its inputs changes.
