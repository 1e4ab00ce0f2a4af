# Freeport-AZR

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor: a staggered-PRI gap
filler. It keeps the last eight range lines of a 512-bin sub-swath in eight SRAM banks, marks the
bins that were blind because a transmit overlapped their echo, and forms each output sample on the
uniform azimuth grid as a weighted sum of six of the seven nearest pulses, with weights loaded by
the radar controller over AHB-Lite. It is implemented flat in IHP SG13G2 at 117.5 MHz
(`clk_dsp`, 8.51 ns) beside a 62.5 MHz fabric clock, with ten SRAMs and about 31,000 standard cells,
and then taken through a kit-update ECO. A 130 MHz speed grade (`clk_dsp`, 7.69 ns) is built from
the same RTL in the kit update's restricted kit, on the same footprint. Two more levels,
`freeport_azr_metal_eco` and `freeport_azr_metal_fast`, add a sticky CLIPPED bit to STATUS on the
ECO level and the speed grade by a change of Metal1 to Metal5 alone on their spare field. A sixth,
the wide derivative `freeport_azr_wide`, is the same RTL at 1,024 bins with eight 1024x32 history
SRAMs and CLIPPED, on a floorplan of its own, for the chip's wide-swath variant. Revision B,
`freeport_azr_revb` and `freeport_azr_revb_fast`, adds round half to even at the output and a
REVISION field in STATUS to both metal levels by an all-layer ECO of their final layouts, for the
eight-slice chip's second mask set.

![Frozen level in R46. Grey lines: the outlines of the core, of the ten SRAM macros and of the placement keep-outs round them. Blue: Metal1 follow-pins. Pink: Metal5 straps, also over the macros. Cyan: TopMetal1 straps, the block's supply pins, each marked at its middle. Green: the spare clusters](runs/pictures/r46_spares.png)

## Status

Release 1.6 (commit aa3a98c, runs R44 and R45) is the latest release. The head carries three RTL
mends that every level holds: a weight request written after a fabric reset waits until a readback
orphaned by the reset has passed its acknowledge point, WEIGHTS_VALID is judged when the line
sequencer takes a pulse, and a CTRL write while the fabric sees the datapath in reset is kept
(Freeport-AZR interface document, sections Resets, Output lines and Weight load and readback).
Every level was laid out again with them in R46, by its own procedure, and R46 wrote release
1.7's netlist, base-layer and final-layout digests as each layout became final. Six levels gave
SIGNOFF PASS in record mode. Both revision B levels failed the clock-pin slew at the typical corner,
because the edit placed one new register 200 to 270 um from its clock leaf. With the leaf chosen
before the register is placed, both were laid out again in R47 and passed (record "Revision B, the
new registers' clock leaves"). R48 then ran `make -j 8 -k signoff RECORD=--record` from a clean
checkout and gave SIGNOFF PASS at all eight levels, with every own script and failure test passed
and every final layout equal to R46's or R47's byte for byte (record "Eight levels from a clean
checkout, record run"). The design is signed off at the head. The release run has not been made,
so release 1.7 is not released.

| Level | Build | Kit | R48, record mode |
|---|---|---|---|
| `freeport_azr` | frozen level, 512 bins, 117.5 MHz | installed | SIGNOFF PASS, 28 passed |
| `freeport_azr_eco` | kit-update ECO of the frozen layout | restricted | SIGNOFF PASS, 29 passed |
| `freeport_azr_fast` | speed grade, 130 MHz, on the frozen footprint | restricted | SIGNOFF PASS, 29 passed |
| `freeport_azr_metal_eco` | ECO level with CLIPPED (STATUS bit 7), Metal1 to Metal5 changed on the spare field | restricted | SIGNOFF PASS, 29 passed |
| `freeport_azr_metal_fast` | speed grade with CLIPPED, Metal1 to Metal5 changed on the spare field | restricted | SIGNOFF PASS, 29 passed |
| `freeport_azr_wide` | wide derivative, 1,024 bins, CLIPPED, eight 1024x32 history SRAMs, outline of its own | restricted | SIGNOFF PASS, 28 passed |
| `freeport_azr_revb` | metal ECO level with round half to even and REVISION, all-layer ECO of its final layout | restricted | SIGNOFF PASS, 29 passed |
| `freeport_azr_revb_fast` | metal speed grade with round half to even and REVISION, all-layer ECO of its final layout | restricted | SIGNOFF PASS, 29 passed |

In R48 `record` and `lock` are not applicable, since the run writes the rows that it would
compare and its clone stood outside the folder of the locked files, so each level counts two checks
fewer than in a release run. The DRC ran the kit's extra rules (862
rules) at every level. The synthesized netlists of every level pass release 1.7's digest (`make
netlist-digest-check`), the metal levels' starts pass the base-layer digests and the revision B
levels' starts the final-layout digests that R46 wrote. Which cell goes into which chip and mask set
is given in the integration notes (section Levels). Releases 1.0 (55e7b85), 1.1 (a2c3ed1), 1.2
(284174c), 1.3 (5de4a31), 1.4 (7e82120), 1.5 (dbafdbf) and 1.6 (aa3a98c) stay buildable from their
own commits, and each has a release record in `runs/`.

Left open:

- Release 1.7: the release run (`make -j 8 -k signoff RELEASE=--release` from a new clone of the
  release commit) has not been made. R48's clone stood outside the folder that holds the locked
  files, so `lock` was not applicable there. It passed at every level in R46 and R47.
- Workload power rose by 0.69 to 0.74 mW at every 512-bin level against release 1.6 (the frozen
  level from 45.76 to 46.50 mW), and the rise is in the clock tree. On release 1.6's frozen layout,
  built again from commit aa3a98c, sign-off's power check reads 45.76 mW with 10.15 mW of clock
  power. R46's frozen layout reads 10.92 mW of clock power, 0.77 mW more, while sequential,
  combinational and macro power differ by 0.04 mW at most. Its tree has 2,213 clock nets against
  2,138 and 1,819 buffers and inverters of the tree against 1,728, built on the placement of the
  mended netlist. The RTL mends do not change the clock gates' activity: in the workload run the 136
  clock-gate enables are high for the same number of cycles with both RTLs (record "Eight levels
  from a clean checkout, record run"). Every level stays within its goal, the metal ECO level by
  0.40 mW and `freeport_azr_revb` by 0.31 mW.
- Neither revision B level broke the antenna rule, so the routing step's cure by a new diode in
  the fill ran only on a scratch copy (run record "Revision B, the antenna cure by a new diode").
- Not run: the DRC density rules in any run, the inside of the SRAM macros in DRC and LVS, glitch
  power, and equivalence with `scan_en` at 1.
- Three surviving mutants at every level, equivalent at the ports, and at 1,024 bins seven more of
  the extra draws (two timing-only, one undefined `hrdata`, four argued equivalent without proof).
  The reasons are in the verification document (section Surviving mutants). The derivative's own
  bench cases run only with `FREEPORT_AZR_WIDE`, and revision B's only with `FREEPORT_AZR_REVB`.
  `u_mask.fetched[5]` inverted is argued equivalent and compared by simulation, without a finished
  proof. The readbacks behind a taken load, which catch `u_weights.orphan` stuck at 0, run only at
  revision B. At the other levels the orphaned-readback case of both loadreset runs catches it, in
  one probe without a define and with `FREEPORT_AZR_CLIPPED` (verification document, section
  Orphaned readback). The revision B bench also repeats the held-pulse case of the derivative's
  cases.
- `make bench-compare` holds the bench to release 1.5's and is run at commit aa3a98c. Release 1.7's
  bench differs from it in the loadreset, resets and start runs by design.
- The derivative's spare field is 73 clusters and 2.76% of its cell area, over the plan's under 2%,
  since its grid keeps the released levels' pitch, which holds every register within 200 um of a
  cluster, over a die 17% larger each way. Its
  routed load stage (`flow/loads_wide.tcl`) repeats the tail of the released levels' stage.
- The CLIPPED fix uses 29 spare cells where the plan estimated about a dozen, since the clear on
  RUN rising needs four repeaters to meet the antenna rule. The cure of an antenna violation by a
  jump to a higher layer is not a step of the metal-only procedure.
- Thin margins: the frozen level's worst load (89.9%, `place16759/X`), the derivative's `clk_dsp`
  skew at the slow corner (0.533 of 0.6 ns), setup at the speed grade (+0.142 ns) and the frozen
  level's hold (+0.055 ns).

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV
and the specification's uncertainty (0.26 ns setup, 50 ps hold), unless stated. The ECO level, the
speed grade, the metal levels and the wide derivative are judged at the kit update's capacitance.
The figures come from run R46 (record "Three RTL mends, eight levels laid out again"): sign-off's
report of each level, and the project's own scripts on the same final layouts. The record run R48
rebuilt the same final layouts from a clean checkout and repeats them.

| Target | Limit | Frozen | ECO | Speed grade |
|---|---|---|---|---|
| Clocks and modes | `clk_dsp` 8.51 ns (7.69 ns at the speed grade), `clk_fab` 16.0 ns, shift 40 ns; modes func and shift | both modes timed, 0 unconstrained endpoints | same | same, `clk_dsp` at 7.69 ns |
| Setup slack, slow corner, func / shift | >= 0 | +0.508 / +2.499 ns | +0.459 / +2.303 ns | +0.142 / +1.614 ns |
| Hold slack, fast corner, func / shift | >= +0.010 (margin) | +0.055 / +0.055 ns | +0.080 / +0.080 ns | +0.066 / +0.066 ns |
| Range input budget, west | 3.4 ns in and out | set in the SDC and met (sign-off `sdc` and `slack`) | met | met |
| Resampled output budget, east | 3.8 ns in and out | met | met | met |
| AHB-Lite budget, north | 8.0 ns in and out | met, worst `hrdata[5]` setup +0.647 ns | met, worst `hrdata[0]` setup +0.797 ns | met, worst `hrdata[10]` setup +0.413 ns |
| Clock pins at the southwest corner | southwest | `clk_dsp` and `clk_fab` at x 30.72 and 33.12 um on the south edge; pin sides held by the floorplan check | unchanged (`[frozen]` pins: 0 changes) | unchanged (`[frozen]` pins: 0 changes) |
| `clk_dsp` insertion, slow / typical / fast | <= 3.0 ns | 2.467 / 1.587 / 1.094 ns | 2.532 / 1.636 / 1.121 ns | 2.532 / 1.609 / 1.088 ns |
| `clk_dsp` skew, slow / typical / fast | <= 0.6 ns | 0.490 / 0.334 / 0.238 ns | 0.511 / 0.355 / 0.247 ns | 0.472 / 0.310 / 0.206 ns |
| `clk_fab` insertion, slow / typical / fast | none | 1.869 / 1.188 / 0.798 ns | 2.101 / 1.336 / 0.899 ns | 1.928 / 1.216 / 0.824 ns |
| `clk_fab` skew, slow / typical / fast | none | 0.586 / 0.375 / 0.249 ns | 0.774 / 0.497 / 0.333 ns | 0.600 / 0.376 / 0.257 ns |
| Hold-buffer share of cell area | < 8% | 0.52% | 0.59% | 0.39% |
| Outline, 1.5:1 at 52% starting utilization | die 2,634,000 to 2,640,000 um2, 1.485 to 1.515 | 1,981.92 x 1,330.56 um (2,637,063 um2, 1.4895), 51.8% at the floorplan | unchanged (`[frozen]` outline: 0 changes) | unchanged (`[frozen]` outline: 0 changes), 52.0% at the floorplan |
| Outline, pins, pin order and grid of release 1.2 | unchanged | placed by the pin script of release 1.2; LEF outline, 193 pins and obstructions equal release 1.2's in R31 (`make views-compare`), not compared in R46 | same | same, against the frozen level; macros, rows and supply wires equal the frozen layout's (`eco/check_floorplan.tcl`) |
| Signal layers, grid layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 unused | 0 nets above Metal5, grid on Metal1, Metal5, TopMetal1, no TopMetal2 shape | unchanged grid (TopMetal1 and TopVia1: 0 changes) | unchanged grid (TopMetal1 and TopVia1: 0 changes) |
| Static IR drop, worst rail | <= 2.5% | 0.13% (1.5 mV) | 0.14% (1.7 mV) | 0.11% (1.3 mV) |
| Latency, history address to output register | <= 9 cycles | 7 (RTL assertion, every bench run) | same RTL | same RTL |
| Throughput within output lines | 1 sample per cycle | 1,000 per 1,000 cycles (bench workload) | same RTL | 1,000 per 1,000 cycles (workload at 7.69 ns) |
| Size | about 31,000 cells | 31,327 logic cells, 5,158 registers, and 1,434 spare cells | same, with the swaps | 31,308 logic cells, 5,158 registers, and 1,434 spare cells |
| DRC, LVS, antenna, routing | clean | clean, 0 markers (862 DRC rules) | clean, 0 markers | clean, 0 markers |
| Load, slew and fanout limits | Liberty limits; load at most 90% (margin) | met, worst load 89.9% (`place16759/X`) | met, worst load 86.5% | met, worst load 87.3% |
| Register clock-pin slew at typical | <= 150 ps | 116.8 ps | 108.6 ps | 104.3 ps |
| Spare field | about 50 clusters; every register outside the bank array within 200 um | 59 clusters, 9 clock gates; farthest register 168.4 um; 0.05% of the workload power | same; 0.05% of the workload power | 59 clusters, 9 clock gates; farthest register 170.7 um; 0.05% of the workload power |
| Banned instances | none at the ECO and speed grade | | 0 | 0 (built without them) |
| ECO: change share beyond one-for-one swaps | <= 8% | | 0.64% (295 of 45,928 cells, beside 8,015 swaps) | |
| ECO: floorplan, macros, pins and grid unchanged | unchanged | | pins, pin order, outline, TopMetal1 kept (sign-off); macros, rows, halos, blockages and supply wires equal (`eco/check_floorplan.tcl`) | |
| Coverage, lines and branches | >= 90% | 99.70%, 99.63% | same RTL | same RTL |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | same RTL | same RTL |
| Power, workload | goal <= 47.2 / 48.2 / 55.4 mW | 46.50 mW | 47.62 mW | 52.46 mW at 130 MHz |
| Cell area | goal <= 742,423 / 758,149 / 758,149 um2 | 720,455 um2 | 736,891 um2 | 739,089 um2 |

The metal levels are judged against their base level's targets (figures of R46; the base level's in
parentheses).

| Target | Limit | `freeport_azr_metal_eco` | `freeport_azr_metal_fast` |
|---|---|---|---|
| STATUS bit 7 CLIPPED | as the interface document gives it | bench with `FREEPORT_AZR_CLIPPED`: 12 runs pass on the RTL and on both final netlists (gate simulation); `equiv` with the synthesis of that RTL and `rtl` with it pass | same, workload also at 7.69 ns |
| Setup slack, slow corner, func / shift | >= 0 | +0.459 / +2.303 ns (+0.459 / +2.303) | +0.142 / +1.613 ns (+0.142 / +1.614) |
| Hold slack, fast corner, func / shift | >= +0.010 (margin) | +0.080 / +0.080 ns (+0.080 / +0.080) | +0.066 / +0.066 ns (+0.066 / +0.066) |
| AHB-Lite budget, north, with the joined `hrdata[7]` | 8.0 ns in and out | met, worst `hrdata[0]` setup +0.794 ns | met, worst `hrdata[10]` setup +0.413 ns |
| `clk_dsp` insertion / skew, slow | <= 3.0 / 0.6 ns | 2.532 / 0.510 ns (2.532 / 0.511) | 2.532 / 0.472 ns (2.532 / 0.472) |
| Register clock-pin slew at typical | <= 150 ps | 108.6 ps (108.6) | 104.3 ps (104.3) |
| Load, slew and fanout limits | Liberty limits; load at most 90% (margin); fanout 8 | met, worst load 86.5% (86.5%) | met, worst load 87.3% (87.3%) |
| Static IR drop, worst rail | <= 2.5% | 0.14% (0.14%) | 0.11% (0.11%) |
| DRC, LVS, antenna, routing | clean | clean, 0 markers | clean, 0 markers |
| Frozen against the base level | 0 cells added, removed, resized or moved; base layers, pins, pin order, outline, TopMetal1 and TopVia1 unchanged | 0 / 0 / 0 / 0; 69 nets rerouted; every frozen item 0 changes | 0 / 0 / 0 / 0; 67 nets rerouted; every frozen item 0 changes |
| Base layers against release 1.7's digest | equal | equal (138,223 instances, 347 rows) | equal (137,783 instances, 347 rows) |
| Abstract LEF against the base level's | equal | equal (`make views-metal-eco`) | equal (`make views-metal-fast`) |
| Banned instances | none | 0 | 0 |
| Latency and throughput | <= 9 cycles; 1 sample per cycle | 7 (RTL assertion); 1,000 per 1,000 cycles | 7; 1,000 per 1,000 cycles (workload at 7.69 ns) |
| Power, workload | <= 48.2 / 55.4 mW | 47.80 mW (47.62) | 52.66 mW (52.46) |
| Cell area | equal to the base level's, <= 758,149 um2 | 736,891 um2 | 739,089 um2 |
| Spares used | | 29 cells of 1,434 spare cells, among them 2 clock gates and 1 diode; the field draws 0.085 mW of the workload power | 29 cells, among them 2 clock gates and 1 diode; 0.092 mW |

### Revision B

Revision B's figures come from R47, and R48 repeats them. The metal levels' figures of R46 stand in
parentheses.

| Target | Limit | `freeport_azr_revb` | `freeport_azr_revb_fast` |
|---|---|---|---|
| Round half to even and REVISION | as the interface document gives them | bench with both defines: 12 runs pass on the RTL and on the synthesized and final netlists (gate simulation); `equiv` with the synthesis of the RTL with both defines and `rtl` with that RTL pass | same, workload also at 7.69 ns |
| Setup slack, slow corner, func / shift | >= 0 | +0.454 / +2.303 ns (+0.459 / +2.303) | +0.142 / +1.613 ns (+0.142 / +1.613) |
| Hold slack, fast corner, func / shift | >= +0.010 (goal) | +0.080 / +0.080 ns (+0.080 / +0.080) | +0.066 / +0.066 ns (+0.066 / +0.066) |
| AHB-Lite budget, north, with the joined `hrdata[8]` | 8.0 ns in and out | met, `hrdata[8]` +0.982 ns (+0.981), worst `hrdata[0]` +0.794 ns | met, `hrdata[8]` +1.324 ns (+1.462), worst `hrdata[10]` +0.413 ns |
| S6 to the output buffer | >= 0 | +3.487 ns (+3.469) | +2.809 ns (+2.814) |
| `clk_dsp` insertion, slow / typical / fast | <= 3.0 ns | 2.532 / 1.636 / 1.121 ns (same) | 2.532 / 1.609 / 1.088 ns (same) |
| `clk_dsp` skew, slow / typical / fast | <= 0.6 ns | 0.510 / 0.355 / 0.247 ns (same) | 0.472 / 0.310 / 0.206 ns (same) |
| Register clock-pin slew at typical | <= 150 ps | 108.6 ps (108.6); 165.0 ps at `u_mac.tie_q` in R46 | 104.3 ps (104.3); 162.4 ps at `u_mac.tie_q` in R46 |
| Hold-buffer share of cell area | < 8% | 0.58% (0.59%) | 0.39% (0.39%) |
| Load, slew and fanout limits | Liberty limits; load at most 90%; fanout 8 | met, worst load 86.5% (86.5%) | met, worst load 87.3% (87.3%) |
| Signal layers, grid | Metal1 to Metal5; Metal5 and TopMetal1; no TopMetal2 | met; TopMetal1 and TopVia1 unchanged (`[frozen]`) | same |
| Static IR drop, worst rail | <= 2.5% | 0.14% (0.14%) | 0.11% (0.11%) |
| DRC, LVS, antenna, routing | clean | clean, 0 markers | clean, 0 markers |
| Banned instances | none | 0 | 0 |
| Latency and throughput | <= 9 cycles; 1 sample per cycle | 7 (RTL assertion); 1,000 per 1,000 cycles | 7; 1,000 per 1,000 cycles at 7.69 ns |
| Change against the metal level | goals: 100 to 130 cells added, 0 removed, resized or moved, at most 300 nets rerouted | 127 / 0 / 0 / 0, 258 nets | 127 / 0 / 0 / 0, 261 nets |
| Frozen against the metal level | placement, clock tree, pins, pin order, outline, TopMetal1, TopVia1 | every item unchanged, the four new registers listed as clock sinks | same |
| Start against release 1.7's final-layout digest | equal | equal (138,223 instances, 45,453 nets) | equal (137,783 instances, 45,375 nets) |
| Scan chains | every chain flushed | 459, 606, 605, 605, 606, 608, 866, 866 flops (chains 1 and 5 from 605) | same |
| Power, workload | <= 48.2 / 55.4 mW | 47.89 mW (47.80) | 52.77 mW (52.66) |
| Cell area | <= 758,149 um2 | 738,686 um2 (736,891) | 740,888 um2 (739,089) |
| Coverage, lines and branches; mutants all / control | >= 90%; 26 of 30 / 14 of 20 | 99.71%, 99.63%; 28 of 30 / 19 of 20 | same RTL |

### Wide derivative

The wide derivative's figures come from R46 unless stated (record "Three RTL mends, eight levels
laid out again"; the outline, floorplan and macros from record "Wide derivative, first synthesis
and placement"). Its clock tree cuts each gate's registers into compact groups and gives far
registers leaves of their own, or a place on a sibling leaf where the net above has no room
(Freeport-AZR specification, section Wide derivative). The frozen level's figures of R46 stand
beside them.

| Target | Limit | `freeport_azr_wide` | Frozen level |
|---|---|---|---|
| Size | about 31,500 cells (31,000 at 512 bins) | 31,440 logic cells, 5,189 registers | 31,327 logic cells, 5,158 registers |
| Outline, 1.5:1 at 52% | die 3,520,000 to 3,640,000 um2, 1.485 to 1.515 (frozen: 2,634,000 to 2,640,000) | 2,310.72 x 1,549.80 um (3,581,154 um2, 1.491), 52.1% at the floorplan | 1,981.92 x 1,330.56 um (2,637,063 um2), 51.8% |
| Setup, slow corner, func / shift | >= 0 | +0.294 / +2.109 ns | +0.508 / +2.499 ns |
| Hold, fast corner, func / shift | >= +0.010 ns | +0.068 / +0.068 ns | +0.055 / +0.055 ns |
| History read of each bank after the tree | >= +0.25 ns; capture registers clocked no earlier than their macro | +0.332 to +0.344 ns; capture registers 0.111 to 0.121 ns after their macro | |
| History read of each bank, final layout | >= 0 | +0.294 to +0.314 ns; capture registers 0.074 to 0.090 ns after their macro | |
| `clk_dsp` insertion, slow / typical / fast | <= 3.0 ns | 2.772 / 1.712 / 1.174 ns | 2.467 / 1.587 / 1.094 ns |
| `clk_dsp` skew, slow / typical / fast | <= 0.6 ns | 0.533 / 0.291 / 0.212 ns | 0.490 / 0.334 / 0.238 ns |
| Register clock-pin slew at typical | <= 150 ps | 91.9 ps | 116.8 ps |
| Load margin | <= 90% | 86.4% | 89.9% |
| Hold-buffer share | < 8% | 0.22% | 0.52% |
| Static IR drop, worst rail | <= 2.5% | 0.10% (1.2 mV) | 0.13% (1.5 mV) |
| DRC, LVS, antenna | clean | clean | clean |
| Latency, throughput | <= 9 cycles; 1,000 samples per 1,000 cycles | 7 cycles; 1,000 per 1,000 cycles at 1,024 bins | 7; 1,000 per 1,000 cycles |
| Workload power (SRAMs) | recorded, no goal | 54.06 mW (19.75 mW) | 46.50 mW |
| Cell area, SRAM area | recorded | 742,126 um2, 1,263,161 um2 | 720,455 um2, 779,460 um2 |
| Read capture registers | within 50 um of `A_DOUT` | 23 to 24 um (R34) | |
| Spare field | every register outside the bank rows within 200 um | 73 clusters, 10 clock gates, farthest register 176.0 um | 59 clusters, 9 clock gates, 168.4 um |
| Hand-off views | cell `freeport_azr_wide` | netlist, LEF, Liberty, SPEF, SDC and GDS name it (`scripts/view_names.py`) | cell `freeport_azr` |

## Workload power

Power is read by sign-off at the typical corner with the activity of the bench's sustained
workload.

| Level | Release 1.1 (a2c3ed1, R21) | Release 1.2 (284174c, R24) | Release 1.3 (5de4a31, R29, R31) | Release 1.4 (7e82120, R32, R33) | Release 1.5 (dbafdbf, R39, R40) | Release 1.6 (aa3a98c, R44, R45) | Head, release 1.7 RTL (R46) | Goal |
|---|---|---|---|---|---|---|---|---|
| `freeport_azr`, 117.5 MHz | 46.55 mW | 46.55 mW | 45.76 mW | 45.76 mW | 45.76 mW | 45.76 mW | 46.50 mW | <= 47.2 mW |
| `freeport_azr_eco`, 117.5 MHz | 47.73 mW | 47.73 mW | 46.88 mW | 46.88 mW | 46.88 mW | 46.88 mW | 47.62 mW | <= 48.2 mW |
| `freeport_azr_fast`, 130 MHz | | 51.50 mW | 51.77 mW | 51.77 mW | 51.77 mW | 51.77 mW | 52.46 mW | <= 55.4 mW |
| `freeport_azr_metal_eco`, 117.5 MHz | | | | 47.05 mW | 47.05 mW | 47.05 mW | 47.80 mW | <= 48.2 mW |
| `freeport_azr_metal_fast`, 130 MHz | | | | 51.98 mW | 51.98 mW | 51.98 mW | 52.66 mW | <= 55.4 mW |
| `freeport_azr_wide`, 117.5 MHz, of which SRAMs | | | | | 54.25 mW, 19.76 mW | 54.25 mW, 19.76 mW | 54.06 mW, 19.75 mW | none |
| `freeport_azr_revb`, 117.5 MHz | | | | | | 47.14 mW | 47.89 mW | <= 48.2 mW |
| `freeport_azr_revb_fast`, 130 MHz | | | | | | 52.08 mW | 52.77 mW | <= 55.4 mW |

CI runs `make ci` on every commit that lands. Runs of `.ci/run` on clean clones of this tree with
an empty HOME took 14.3 to 23.6 minutes on an otherwise idle machine, and 19.1 to 30.4 minutes
beside other jobs, before revision B joined CI. With revision B it took 17.6 minutes on an
otherwise idle machine (commit 93eb50d), 24.2 minutes beside a full `make signoff` (6b1824e),
23.2 minutes beside the record run R44 (f256743, with the readbacks behind a taken load), and 19.8
minutes on an otherwise idle machine (1e79a43). With the cases of the three RTL mends it took 23.7
minutes beside R46's sign-off runs (c162ee3), 28.9 minutes on an otherwise idle machine
(f5b192d), 28.2 minutes beside R48's sign-off runs (63f64dd) and 29.3 minutes on an otherwise idle
machine (7f3dcf7).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `freeport_azr`, sizes in `freeport_azr_pkg` |
| `design.json`, `designs/` | Design files by level: none of the defines (frozen, ECO, speed grade), `FREEPORT_AZR_CLIPPED` (metal levels), with `FREEPORT_AZR_WIDE` (wide derivative), with `FREEPORT_AZR_REVB` (revision B) |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's own `flow.sdc` |
| `flow/` | ORFS synthesis settings, the Tcl stages from floorplan to GDS, and the hand-off views |
| `eco/` | The kit update: derivation and check of the restricted kit, the ECO script and its checks; the metal-only procedure, and CLIPPED: its base-layer digests, used spares and fix script; revision B: its start digests and the edit and routing scripts |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `signoff/` | Sign-off configurations of the eight levels, locked limits, feed points and open items |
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
| `make ci` | `make test` and `make test-wide`, the flow through detailed placement, the floorplan check and its failure test, the spare report of the placed layout and its failure test, `signoff run --early` on the placed frozen level and on the ECO level's swapped netlist, the restricted kit's check of that netlist and its failure test (one banned cell put in), the four-state reset simulation, the restricted kit's check and its failure test, the speed grade through detailed placement with its floorplan check, early run and spare report, for CLIPPED the design and bench checks with the define and `signoff run --early` of both metal levels on the synthesis of the RTL with it, `make ci-wide`, for revision B `make ci-revb` and `make revb-test`, the netlist digests' failure test and the final-layout digest's failure test on the placed layout |
| `make clip-test`, `make clip-netlist` | The lock, design, bench, coverage and mutant checks with `FREEPORT_AZR_CLIPPED`, and the synthesis of the RTL with it (with the kit ECO's swaps), the metal levels' reference |
| `make LEVEL=freeport_azr_wide dplace`, `make ci-wide`, `make test-wide` | The wide derivative through detailed placement in `build/flow_wide` and `build/freeport_azr_wide`; with its floorplan check and failure test, early sign-off run and spare report; and its bench, coverage and mutants |
| `make wide-gds`, `make wide-checks`, `make views-wide` | The derivative to GDS; its own checks of the final layout with their failure tests (among them the read path of each bank after the tree and at the end with the capture rule); its views with the cell named `freeport_azr_wide` and the name check |
| `make wide-read-paths`, `make wide-pictures` | The derivative's read path of each bank at placement, and its density map and layout picture |
| `make netlist-digest-check`, `make netlist-digest-test` | The synthesized netlists of the three base levels, of the RTL with `FREEPORT_AZR_CLIPPED` alone and of the wide derivative against release 1.7's committed digest, and the check's failure test on netlists with one line changed |
| `make bench-compare`, `make bench-compare-test` | Release 1.5's testbench and model against the working tree's, run by run on the same RTL, without defines, with `FREEPORT_AZR_CLIPPED` and with the wide defines, and the comparison's failure test. Outside the build and CI; it is run at commit aa3a98c (release 1.6), since release 1.7's bench has cases that release 1.5's lacks |
| `make metal-eco`, `make metal-fast` | The metal levels: the start's check against release 1.7's base-layer digest, then the CLIPPED fix (`eco/clip_fix.tcl`) in `build/freeport_azr_metal_eco` and `build/freeport_azr_metal_fast` |
| `make metal-checks`, `make metal-checks-fast`, `make metal-pictures` | Each metal level's own checks (digest failure test, floorplan and grid against the start, banned cells, clocks, hold share, TopMetal2, spare report with the used cells, scan flush), and the pictures with the used spares and their nets |
| `make revb-netlist`, `make revb-test`, `make ci-revb` | The synthesis of the RTL with `FREEPORT_AZR_CLIPPED` and `FREEPORT_AZR_REVB` (with the kit ECO's swaps), revision B's equivalence reference; the lock, design, bench, coverage and mutant checks with both defines; and the early run of both revision B levels on that synthesis |
| `make revb-eco`, `make revb-fast` | The revision B levels: the start's check against release 1.7's final-layout digest, then the edit and placement (`eco/revb_edit.tcl`, database `1_edit.odb`) and the routing of the changed nets (`eco/revb_route.tcl`) in `build/freeport_azr_revb` and `build/freeport_azr_revb_fast` |
| `make revb-checks`, `make revb-checks-fast`, `make revb-pictures` | Each revision B level's own checks (the four-state reset simulation of the RTL with both defines and of its synthesis, `make xcheck-revb`, start check's failure test, floorplan and grid against the start, banned cells, clocks, hold share, TopMetal2, spare report with the metal fix's used cells, scan flush through `scan_chains.txt` with its failure test), and the pictures of the change with the added cells marked |
| `make final-digest-check`, `make final-digest-test`, `make final-digest-placed-test` | Both metal levels' final layouts against release 1.7's committed digests (every instance and every net's wires), the check's failure test on a copy with one cell moved by one site, and the same failure test on the placed layout that CI builds |
| `make metal-fix`, `make metal-fix-signoff` | The metal-only procedure on a scratch copy of the ECO level in `build/metal_fix` (two spare inverters in front of one load pin), and its sign-off with base layers, pins and grid frozen. `METAL_FIX_DISTANCE`, `METAL_FIX_METHOD`, `METAL_FIX_DIODE` and `METAL_FIX_DIR` vary the fix (see `eco/metal_fix.mk`). Outside the build and CI; no level's layout needs it. It ran in R28 at commit f2f1194 and in R30 at commit 2a48ee4, and not on the ECO level of release 1.7 |
| `make spare-report`, `make spare-picture` | The spare field of a layout against its plan (`SPARE_DB=...`, the level's final layout by default), and its picture with the clusters marked |
| `make test` | The lock, design, testbench, coverage and mutant checks of `signoff` |
| `make dplace`, `make gds` | The frozen level through detailed placement, or through routing and the GDS, each stage saved in `build/freeport_azr/` |
| `make LEVEL=freeport_azr_fast gds` | The speed grade, synthesized in `build/flow_fast` and laid out in `build/freeport_azr_fast/` |
| `make read-paths`, `scripts/path_classes.tcl` | Reports of a level's final layout: the read path out of each macro by part, and the worst path of each path class |
| `make kit`, `make kit-check` | The restricted kit of the kit update in `build/kit`, and its check against the installed one |
| `make eco`, `make eco-checks` | The ECO on the frozen layout in `build/freeport_azr_eco`, and its own checks (banned cells, change share, floorplan and grid, clock insertion and skew, hold share) |
| `make cts-power` | Workload power of the clock tree stage by group, tree level, master and clock gate, with the activity of an earlier sign-off run (`ACTIVITY=...`) |
| `make views-compare BASE_VIEWS=DIR` | Outline, pins and obstructions of each level's abstract against the views of another build, such as release 1.1's; the speed grade's against that build's frozen level |
| `make views`, `make views-check` | Hand-off views of every level in `build/views/<level>/` (GDS, abstract LEF, Liberty and SPEF per corner, SDC per mode, netlist, pin order), and their check |
| `make -j 8 -k signoff` | The netlist digest check, then all eight levels from a clean checkout to GDS, every own script with its failure test, then `signoff` on each level, the load margin on sign-off's extraction and the spare report with the workload's power, and the worst-path excerpts. `RECORD=--record` writes the figures into `runs/signoff.csv`; `RELEASE=--release` judges the release bars, in a run of its own |

`build/` is not committed; each stage reruns when the content of its inputs changes.
