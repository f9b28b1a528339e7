# Valemount-DES

Valemount-DES is the camera-link deserializer block of a hardware-in-the-loop camera
test chip. It takes the recovered 32-bit word stream of a SerDes PHY, finds the frame
markers, corrects each RS(132,128) codeword, splits the packets onto four video
channels, buffers one line per channel in two 512x32 SRAMs and sends the lines out on
a 64-bit AXI4-Stream port. In the back direction it sends I2C commands and GPIO status
to the PHY in CRC-16 frames, one in each slot that a forward frame grants. An
AHB-Lite slave holds configuration, clock-gate permissions and counters. The block is
hardened flat on sky130hd (about 37,000 cells and eight SRAMs) on an L-shaped outline,
closing at 75 MHz and, as a faster grade of the same layout, at 90 MHz, at ss, 1.60 V,
100 C.

![Routed design of rt-18: units coloured by clock region, SRAMs named, core_clk trunk in red](doc/valemount_des_layout.png)

## Status

The block is **signed off at both speed grades** as release 1.3, on one layout: run so-14
(75 MHz) ended `SIGNOFF PASS valemount_des: 29 passed` and run so-15 (90 MHz) ended
`SIGNOFF PASS valemount_des_90: 29 passed`, every script of the project's own passed
(`signoff: 20 passed, 0 failed`), and `signoff/pending` is empty. Release 1.3 adds the
90 MHz grade (core_clk 11.111 ns); fwd_clk, bc_clk, hclk, the scan shift mode, the outline,
pins, SRAMs and interface are those of release 1.2, and the workload power of the 75 MHz
grade stays under its goal of 98.0 mW (96.9 mW).

The figures come from run rt-18: `make signoff SIGNOFF_RECORD=1 THREADS=8` on a clean
checkout of commit 6fd06c0 with an empty HOME. Its build folder held the synthesis,
floorplan and placement of rt-17, a fully clean run of commit 3ebbcb4 whose inputs to those
stages are the same, so the flow built the layout from the tree step; the run was started
again in the same folder after a change of the design files only, and found the layout up
to date (`runs/rt-18.rst`). A fully clean rebuild of the release commit was not run.
It wrote the hand-off views of both grades and checked each of them, ran the sign-off
command once for each grade on the same GDS, and the project's scripts. It wrote
`runs/signoff.csv`. Timing uses parasitics extracted from the routed layout, 5% OCV and
the specification's uncertainty. The SRAMs have a typical Liberty view only, so every
figure on a path through them, and the power, are estimates. Valemount-DES is one flat
level, so flat timing across a hierarchy does not apply.

| target | limit | 75 MHz (so-14) | 90 MHz (so-15) |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +1.456 / +3.483 / +4.371 ns | +0.282 / +2.399 / +3.256 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.136 / +0.153 / +0.086 ns | +0.136 / +0.153 / +0.086 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +7.130 / +9.956 / +11.159 ns | +4.908 / +7.734 / +8.937 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.469 / +0.174 / +0.086 ns | +0.469 / +0.174 / +0.086 ns |
| port budgets (PHY at the pin, AXI 6.0 ns, AHB 10 ns, scan), func | specification | met | met |
| port skew at the port registers, shift, ss | <= 1.2 ns | 1.131 ns | same layout |
| core_clk insertion delay, ss / tt / ff (SRAM pins behind their gates included) | <= 3.5 ns | 3.450 / 1.930 / 1.294 ns | same layout |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.377 / 0.221 / 0.164 ns | same layout |
| clock arrival at every regional gate (17), ss | <= 1.2 ns | 0.813 ns at most | same layout |
| core flops behind a regional gate | >= 90% | 98.64% | same layout |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.162 / 0.078 ns | same layout |
| clock-pin slew at tt | <= 150 ps | 128 ps | same layout |
| slew limit (0.75 ns), ss | none over | none over, worst 0.697 ns (an SRAM address pin) | none over, worst 0.697 ns |
| SRAM output load (27.56 fF) | none over | none over, worst 6.98 fF at tt | same layout |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.8 ns (bench worst plus routed delays) | 242.7 ns |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.040% (0.71 mV), fed over the met5 straps | same |
| power on the workload, tt | 75 MHz: <= 98.0 mW | 96.9 mW (clock 9.9 mW, SRAMs 66.9 mW of which 64.0 mW the limits' constant) | 98.9 mW (no target) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 | same layout |
| die area (bounding box of the L) | <= 8,230,500 um2 | 8,230,500 um2 | same |
| logic cells (planned size 37,000) | 37,000 | 37,068 logic cells | same |
| placed cells, cell area | | 46,122 cells, 0.544 mm2 of standard cells | same |
| utilization of the L, at floorplan / routed | 45% | 45.0% / 46.7% | same |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass | same |
| no control output unknown after reset (four-state, final netlist) | none | none | same |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) | same RTL |
| mutants caught, general / control | >= 85% / 70% | 97% / 90% | same RTL |

Power at every corner, on the workload and at idle (out of reset, every channel enabled,
no forward traffic), from the project's own power runs in `make signoff` on rt-18, pwr-4 at
75 MHz and pwr-5 at 90 MHz (same netlist and parasitics; they read 0.2 mW under the
sign-off command's figures of 96.9 and 98.9 mW). The 90 MHz grade has no power target.

| mW, 75 MHz / 90 MHz | workload ss | workload tt | workload ff | idle ss | idle tt | idle ff |
|---|---|---|---|---|---|---|
| SRAM (Liberty, estimate) | 2.90 / 2.90 | 2.90 / 2.90 | 2.90 / 2.90 | 0.14 / 0.14 | 0.14 / 0.14 | 0.14 / 0.14 |
| SRAM constant (8 x 8 mW) | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 |
| clock network | 8.22 / 9.05 | 10.02 / 11.02 | 11.39 / 12.55 | 2.52 / 2.65 | 3.05 / 3.21 | 3.47 / 3.66 |
| sequential | 8.85 / 9.57 | 11.62 / 12.57 | 13.41 / 14.50 | 2.58 / 2.64 | 3.19 / 3.26 | 3.68 / 3.76 |
| combinational | 6.85 / 6.92 | 8.14 / 8.22 | 8.93 / 9.03 | 0.14 / 0.14 | 0.01 / 0.01 | 0.02 / 0.02 |
| total | 90.82 / 92.43 | 96.67 / 98.71 | 100.63 / 102.97 | 69.38 / 69.57 | 70.39 / 70.63 | 71.31 / 71.57 |

Release 1.2 (pwr-3 on rt-15) read 95.91 mW on the workload at tt at 75 MHz; the layout
closed at 90 MHz adds 0.76 mW there. The worst paths of each mode and grade are in
`runs/rt-18.rst`, and the integration guide (`doc/integration.rst`) gives the views of each
grade, the trunk latency per region, the power by unit and the other hand-off figures.

The before column of the 90 MHz grade is release 1.2's layout timed at 11.111 ns
(`runs/before-90.rst`); the after column is rt-18 (setup at ss, by path class,
`scripts/class_report.tcl`):

| class | endpoints (rt-18, 90 MHz) | rt-15 at 90 MHz | rt-18 at 90 MHz | rt-18 at 75 MHz |
|---|---|---|---|---|
| core register to register | 21,123 | +0.127 ns | +1.375 ns | +3.531 ns |
| regional gate enables | 34 | -1.929 ns (3 under 0) | +0.404 ns | +2.560 ns |
| SRAM port gate enables | 16 | +2.928 ns | +3.754 ns | +5.910 ns |
| SRAM read (estimate) | 152 | +0.926 ns | +0.447 ns | +1.456 ns |
| SRAM write (estimate) | 416 | +2.805 ns | +3.216 ns | +5.372 ns |
| crossing bounds | 2,222 | +6.008 ns | +6.170 ns | +8.392 ns |
| scan lockup hops | 6 | +1.142 ns | +4.184 ns | +5.229 ns |
| input ports | 274 | -1.808 ns (76 under 0) | +0.282 ns | +2.438 ns |
| output ports | 120 | +2.723 ns | +2.976 ns | +4.972 ns |
| reset recovery | 2,559 | +1.698 ns | +4.034 ns | +6.190 ns |
| all (worst, TNS) | 26,922 | -1.929 ns, -64.85 ns | +0.282 ns, 0 | +1.456 ns, 0 |

What is closed:

* Both speed grades on one layout: the sign-off command passes with each configuration
  on the same GDS, with every target of the specification at 75 and at 90 MHz, and the
  75 MHz grade keeps its power goal.
* The three failures that 90 MHz brought on any layout: the core copy of `hresetn` now
  starts at an hclk register (+9.659 ns on its crossing at 90 MHz, from -1.808 ns), every
  crossing bound, scan lockup hops included, is one core_clk period of the grade from
  either edge with no hold check, and the held inputs of the shift mode are bounded at one
  core_clk period of the grade.
* The regional gate enables: the enable flops are clocked through a delay chain to just
  ahead of the leaves (2.865 ns at ss against 0.884 ns at the root), which gave back 1.86
  ns of the 2.7 ns that they lost. TREADY only enables the output register, proved
  equal to release 1.2 cycle for cycle (`make equiv`).
* Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review
  (`doc/design_review.rst`, every row with its covering test or run, rows V1 to V6 and C1
  to C4 for the 90 MHz grade).
* Reference model, RTL of every unit at full size, and the self-checking testbench:
  all eleven runs pass on the RTL and on the synthesized and final netlists at both core_clk
  periods. The hresetn copy is checked edge by edge at both periods (`make reset-probe`).
* Clock gates for power, with probes on every gate at both periods (`make gating-probes`).
* The flow from RTL to GDS, with DRC, LVS, antenna and routing clean, closed at 90 MHz.
* A table of the endpoints that each timing exception covers, per mode and grade
  (`doc/verification.rst`).
* Hand-off views (GDS, abstract LEF with the L, netlists, SPEF, trunk latency for the
  layout; Liberty per corner and SDC per mode for each grade), each checked against the
  routed database by `make handoff`, and the integration guide (`doc/integration.rst`).

What is open, or known and left as it is:

* rt-18 reused the synthesis, floorplan and placement of rt-17, the fully clean run of
  the same inputs to those stages, and was restarted in its folder after a change of the
  design files only. A fully clean rebuild of the release commit was not run. rt-17
  itself missed the core_clk insertion (3.618 ns at ss) and the sign-off rtl check
  (`runs/rt-18.rst`).
* The trunk counts region 2's leaf delay 0.16 ns longer and region 6's 0.07 ns shorter, from
  how rt-16 routed. The margin of the insertion at ss is 50 ps (3.450 ns).
* At 90 MHz the worst functional setup path at ss is TREADY into the output port's entry
  count (+0.282 ns), and the SRAM read paths keep +0.447 ns on the typical-only view.
* At 11.111 ns one reset run of the locked bench has no reset during a port access, so the
  gate probes hold that rule over the reset runs together at that period
  (`doc/verification.rst`).
* The 75 MHz power (96.9 mW) is 1.1 mW under its goal; 64.0 mW of it is the limits' 8 mW
  per SRAM, added whatever the activity.
* The fwd_clk side (aligner and forward FIFO write side) has no clock gate and draws
  about 2.3 mW at idle.
* The clock gate probes run on the RTL only; the netlists' gates are covered by the
  sign-off command's gatesim.
* Mutants 12, 101 and 107 survive as in release 1.2 (`doc/verification.rst`).
* The placer keeps the decoder, the forward FIFO and the aligner in the upper-left leg,
  not in the decoder band that the plan gave them (`doc/plan.rst`, Floorplan); the 90 MHz
  grade closed without moving them.
* The IR drop is fed over all met5 straps, since no bump positions are known.

## RTL freeze

The RTL is frozen at commit 6680c4d (`CMD_QUEUE_DEPTH` 31). The outline at freeze,
from run rt-3: die bounding box 3,100 x 2,655 um (8.23 mm2), L-shaped die of 6.21 mm2,
L core area 6,181,330 um2, utilization of the L 45.0% at the floorplan and 46.6%
routed (standard cells, taps and macros over the core polygon,
`scripts/check_floorplan.py`).
Release 1.2 changes the frozen RTL for power only, at commit 585d6ab (clock gates on the
SRAM ports and the delay buffer's banks, region 8 and the line buffers' terms); the
outline, pins, ports and registers stay those of the freeze.
Release 1.3 changes it for the 90 MHz grade at commit 694527b: the core copy of `hresetn`
starts at an hclk register (one more register, its release one hclk cycle later) and the
output register takes TREADY on its enable alone (equal to release 1.2 cycle for cycle).

## Tools

The project needs the machine's installed tools, used where they lie:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command (configuration in `signoff/`) |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing, hand-off views |
| KLayout | GDS merge and the layout picture |
| Verilator | testbench (through `signoff`) |
| Icarus Verilog | scan shift simulation and the four-state reset check |
| Python 3 | reference model and case generator |
| sky130A PDK (`$PDK_ROOT`): sky130_fd_sc_hd, sky130_sram_macros | cells and SRAM macros |

## Test command

    make ci

`.ci/run` calls it. It runs the model self-test, `signoff run --only
lock,design,bench,mutants,coverage` with the 75 MHz configuration and, beside it, `signoff
run --only lock,design,bench` with the 90 MHz one (the locked bench at 13.333 and at
11.111 ns), the bench's runs with the probes on RTL signals, the clock gate probes at both
core_clk periods, the equivalence proof of the output port against release 1.2 (`make
equiv`), the bench of the hresetn core copy at both periods (`make reset-probe`), the flow
through global placement with its checks, the floorplan and scan check, the scan shift
simulation, the four-state reset check and `signoff run --early` of both configurations
on the placed database, and ends with a line `ci: N passed, M failed`. On a clean checkout
of commit bcdd506 it passed 12 of 12 in 29 minutes at 8 threads, beside two layout runs
and a sign-off run (release 1.2's took 24 minutes beside one layout run).

## Sign-off

    make signoff

rebuilds the flow to GDS (each stage only when the content of its inputs changed), writes
the hand-off views of both grades and checks each against the routed database (`make
handoff`), writes the ten worst paths of each mode for each grade (`make paths
GRADE=75|90`), and runs the sign-off command once for each grade on the one layout:
`signoff run signoff/valemount_des.toml` (75 MHz) and `signoff run
signoff/valemount_des_90.toml` (90 MHz), every group, modes func and shift, corners
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Beside each, the project's own power report
runs at ss, tt and ff on the workload and at idle, at that grade's period (`make
power-report GRADE=75|90`). Then come a check that both reports name the same GDS and
database, the project's own scripts: clock figures at every corner and mode
(`scripts/clock_report.tcl`), the floorplan and utilization check, slot latency with the
routed delays for each grade (`scripts/slot_latency.tcl`), the scan shift simulation and
the four-state check on the final netlist. It ends with a line `signoff: N passed, M
failed`. From a clean checkout it takes about 150 minutes at 8 threads (rt-17: flow 70,
hand-off views 21, each sign-off run about 22). `signoff run CONFIG --release` applies
the release bars; it passed for release 1.1 (so-8) and 1.2 (so-11) and for each grade of
release 1.3, and was not run for release 1.0, which had open items. The constraints set no
`set_max_transition -clock_path`, so no clock-path slew check of the project's own is
needed; the clock report reads the clock slew against the design limit anyway.

## Releases

Release 1.3 is tagged `v1.3`: the signed-off layout of rt-18 for both grades (commit
6fd06c0), with the sign-off runs so-14 (75 MHz) and so-15 (90 MHz) and the release runs
so-16 and so-17 (`signoff run signoff/valemount_des.toml --release` and `signoff run
signoff/valemount_des_90.toml --release` on the same checkout). It adds the 90 MHz grade
on the outline, pins, SRAMs and interface of release 1.2, whose 75 MHz grade it keeps.

Release 1.2 is tagged `v1.2`: the signed-off layout of rt-15 (commit 99a9725), with the
sign-off run so-10 and the release run so-11 (`signoff run signoff/valemount_des.toml
--release` on the same checkout). It cuts the workload power at tt from 140.0 to 96.6 mW
with the same outline, pins, ports and registers.

Release 1.1 is tagged `v1.1`: the signed-off layout of rt-7 and its views (commit
ab2e5ca), with the sign-off run so-7 and the release run so-8 (`signoff run
signoff/valemount_des.toml --release` on the same checkout: `SIGNOFF PASS
valemount_des: 30 passed`). Release 1.0 (`v1.0`, runs rt-5, so-4 and so-5) was not
signed off. `doc/release_notes.rst` lists what each contains and its known limits.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model, its self-test and the case generator |
| `tests/cases/` | generated link streams and expected results (from `model/gen_cases.py`) |
| `tests/scan/`, `tests/xcheck/` | scan shift and four-state reset benches |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own |
| `flow/` | flow settings and hooks (floorplan, pins, macros, grid, scan, clock trunk, routing, hand-off) |
| `scripts/` | project checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` |

## Main targets

| target | result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | flow stages under `build/flow/`, each rerun when the content of its inputs changes |
| `make handoff`, `make slot-latency GRADE=75\|90` | hand-off views of both grades in `build/handoff/`, slot latency with routed delays |
| `make eco` | the closure ECO on the routed database (variant eco; second version, not adopted) |
| `make paths GRADE=75\|90` | the ten worst setup paths of each mode at ss and hold paths at ff, from the hand-off views, with the grade's constraints |
| `make class-report GRADE=75\|90` | setup slack at ss by path class on the hand-off database |
| `make equiv`, `make reset-probe` | the output port proved equal to release 1.2's, the hresetn core copy at both periods |
| `make exception-table GRADE=75\|90` | the endpoints that each timing exception covers, per mode |
| `make probes` | the bench's runs with probes on RTL signals |
| `make gating-probes` | the bench's runs with probes on every clock gate, on the RTL or on a hierarchical netlist given as `GATING_NETLIST` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make timing-report`, `make check-floorplan`, `make early` | placed timing by clock, floorplan and scan check, sign-off's early checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make readme-picture` | the picture of this page |
| `make ci` | the landing checks |
| `make bench GRADE=75\|90` | the testbench through `signoff`, at the grade's core_clk period |
| `make model`, `make cases` | model self-test, regenerated cases |
