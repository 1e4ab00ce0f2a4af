# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells.

![Placed layout](runs/pictures/placed_dplace.png)

## Targets and results

STATUS_TABLE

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
| `make test` | Lint of the configuration, the testbench and the mutants through `signoff` (the CI test) |
| `make dplace` | Synthesis through detailed placement, each stage saved in `build/freeport_azr/` |
| `make gds` | The back end through routing and the GDS |
| `make ci` | What CI runs: `make test`, the flow through placement, the floorplan checks and the early sign-off |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own scripts |

`build/` is not committed; each stage reruns when the content of its inputs changes.
