# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells.

![Routed layout, run R7](runs/pictures/r7_final.png)

## Targets and results

The frozen level is signed off: `signoff run signoff/freeport_azr.toml` on the layout of run R7
gave SIGNOFF PASS (commit b42cce9, with the layout built from commit 1c5d24e, whose flow is the
same). `make signoff` on that layout ran every own script with a pass, and `signoff` failed only on
a row of `signoff/pending` that had become stale, which b42cce9 removed. The kit-update ECO is not
signed off yet. Figures at the slow corner (1.08 V, 125 C) unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` period, setup slack (func, slow) | 8.51 ns, >= 0 | +0.199 ns | R7 |
| Hold slack (fast corner) | >= 0 | +0.081 ns | R7 |
| `clk_dsp` insertion delay, every corner | <= 3.0 ns | 2.205 ns (slow) | R7, `scripts/clock_report.tcl` |
| `clk_dsp` skew, every corner | <= 0.6 ns | 0.314 ns (slow) | R7, `scripts/clock_report.tcl` |
| Register clock-pin slew at typical | <= 150 ps | 72 ps | R7 |
| Hold buffers, share of cell area | < 8% | 0.37% | R7, `scripts/hold_share.tcl` |
| Static IR drop per rail | <= 2.5% | 0.18% (2.1 mV) | R7 |
| Throughput within output lines | 1000 samples per 1000 cycles | 1000 | R7, bench workload |
| Read latency, history address to output register | <= 9 cycles | 7 (RTL assertion) | bench, every run |
| Size | about 31,000 cells | 31,415 logic cells | R7, synthesis |
| Outline at 52% utilization, 1.5:1 | fixed at freeze | core 1,961.76 x 1,307.88 um | R7 |
| DRC, LVS, antenna, routing | clean | clean | R7 |
| Coverage, lines and branches | >= 90% | 100%, 100% | R7 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | R7 |
| Power, workload at 117.5 MHz | | 54.0 mW | R7 |

The RTL is frozen at commit 0c85bb8. At freeze the netlist had 31,415 logic cells and 552,370 um2
of standard cells, and the outline was fixed from it: a core of 1,961.76 x 1,307.88 um
(2,565,747 um2) in a die of 1,981.92 x 1,330.56 um (2,637,063 um2). The RTL freeze section of the
specification gives the derivation. A later RTL change needs a reason from a report, a review
finding or a failing test.

The kit-update ECO (`make eco`, scripts in `eco/`) has run once on the R7 layout (run R8): no
banned instance is left, 0.28% of the instances changed beyond one-for-one swaps, setup is
+0.363 ns and hold +0.095 ns at the new capacitance at sign-off, and the timing, layout, function
and logic groups and the decks of sign-off passed in three partial runs. The ECO is not signed off
until one whole sign-off run passes, and it is listed in `signoff/pending`. The locked planned size of 62,000 cells
is twice the specification's 31,000; this is listed there too, and the project keeps to the
specification's figure by its own count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `freeport_azr` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own `flow.sdc` |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `eco/` | The kit-update ECO: derivation and check of the restricted kit, the ECO script and its checks |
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
| `make ci` | The test command of CI (`.ci/run`): `make test`, the flow through detailed placement, the floorplan check and its failure test, `signoff run --early` on the placed database, the four-state reset simulation, and the restricted kit's check and its failure test |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own scripts |
| `make views` | The hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF of each corner, netlist, SDC of each mode and the pin order |
| `make kit`, `make kit-check` | The restricted kit of the kit update in `build/kit`, and its check against the installed one |
| `make eco`, `make eco-checks` | The kit-update ECO on the frozen layout in `build/freeport_azr_eco`, and its own checks (banned cells, change count, clock insertion and skew, hold share) |

`build/` is not committed; each stage reruns when the content of its inputs changes.
