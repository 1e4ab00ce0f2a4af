# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells.

![Placed layout](runs/pictures/placed_dplace.png)

## Targets and results

The design is not signed off. The last full sign-off run (R4 in `runs/`, commit 54ac08b) gave
SIGNOFF FAIL with 19 checks passed; what is still open is listed in `signoff/pending`. Figures at
the slow corner (1.08 V, 125 C) unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` period, setup slack (func, slow) | 8.51 ns, >= 0 | +0.153 ns | R4 |
| Hold slack (fast corner) | >= 0 | +0.035 ns | R4 |
| `clk_dsp` insertion delay, every corner | <= 3.0 ns | 2.444 ns (slow) | R4, `scripts/clock_report.tcl` |
| `clk_dsp` skew, every corner | <= 0.6 ns | 0.548 ns (slow) | R4, `scripts/clock_report.tcl` |
| Hold buffers, share of cell area | < 8% | 0.12% | R4, `scripts/hold_share.tcl` |
| Throughput within output lines | 1000 samples per 1000 cycles | 1000 | R4, bench workload |
| Read latency, history address to output register | <= 9 cycles | 7 (RTL assertion) | bench, every run |
| Size | about 31,000 cells | 31,415 logic cells | R4, synthesis |
| Utilization at the floorplan, aspect ratio | 52%, 1.5:1 | 52%, 1.5:1 (core 1,961.76 x 1,307.88 um) | R4 |
| DRC, LVS, antenna, routing | clean | clean | R4 |
| Static IR drop per rail | <= 2.5% | not measured (netlist fault, fixed since) | R4 |
| Clock-pin slew at typical | <= 150 ps | 164 ps on one pin | R4 |
| Coverage, lines and branches | >= 90% | 100%, 100% | `make test` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | `make test` |

Closed: the RTL at full size with `TAPS` = 6, the reference model and testbench (ten runs), the
constraints of both modes, the flow from synthesis to GDS, and the project's own checks (four-state
reset simulation, scan flush, clock insertion and skew, hold-buffer share, floorplan). Open: the
checks that the final netlist fault of R4 blocked (equivalence, RTL comparison, structure,
crossings, power, IR drop, gate simulation), three electrical misses and one clock-pin slew, the
recorded figures, the RTL freeze and the kit-update ECO. The second pass (R5), with the netlist
fault fixed, stopped at global route on a hold miss of 0.130 ns caused by a wire-length limit in
repair, which has been taken out again.

The locked planned size of 62,000 cells is twice the specification's 31,000; this is listed in
`signoff/pending` and the project keeps to the specification's figure by its own count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `freeport_azr` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own `flow.sdc` |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, design review (reStructuredText) |
| `runs/` | Table of runs and a record of each run that decided something |

## Required tools

The flow uses the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`). Sign-off is the installed `signoff` command, which is required: only
its SIGNOFF PASS signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The lock, design, testbench, coverage and mutant checks of `signoff` |
| `make dplace` | Synthesis through detailed placement, each stage saved in `build/freeport_azr/` |
| `make gds` | The back end through routing and the GDS |
| `make ci` | The test command of CI (`.ci/run`): `make test`, the flow through detailed placement, the floorplan check and its failure test, `signoff run --early` on the placed database, and the four-state reset simulation |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own scripts |

`build/` is not committed; each stage reruns when the content of its inputs changes.
