# Valemount-DES

Valemount-DES is the camera-link deserializer block of a hardware-in-the-loop camera
test chip. It takes the recovered 32-bit word stream of a SerDes PHY, finds the frame
markers, corrects each RS(132,128) codeword, splits the packets onto four video
channels, buffers one line per channel in two 512x32 SRAMs and sends the lines out on
a 64-bit AXI4-Stream port. In the back direction it sends I2C commands and GPIO status
to the PHY in CRC-16 frames, one in each slot that a forward frame grants. An
AHB-Lite slave holds configuration, clock-gate permissions and counters. The block is
hardened flat on sky130hd (about 37,000 cells and eight SRAMs) on an L-shaped outline,
closing at 75 MHz at ss, 1.60 V, 100 C.

![Routed design of rt-15: units coloured by clock region, SRAMs named, core_clk trunk in red](doc/valemount_des_layout.png)

## Status

The block is **signed off** as release 1.2: run so-10 ended `SIGNOFF PASS valemount_des:
29 passed`, every script of the project's own passed (`signoff: 15 passed, 0 failed`), and
`signoff/pending` is empty. Power on the workload at tt fell from 140.0 mW (release 1.1,
so-7) to 96.6 mW (so-10), under the target of 98.0 mW. The RTL was changed from the
freeze for power only (below).

The figures come from run so-10: `make signoff SIGNOFF_RECORD=1 THREADS=8` on a clean
checkout of commit 99a9725 with an empty HOME. Its build folder held only the synthesis,
floorplan and placement of rt-14, a clean run of commit e153204, whose inputs to those
stages are the same, so the flow built the layout from the tree step (run rt-15). It then
wrote the hand-off views and checked each of them, and ran the sign-off command and the
project's scripts on it (`runs/rt-15.rst`). It wrote
`runs/signoff.csv`. Release 1.2 changes the clocking for power (`runs/rt-8.rst`); the
outline, pins, ports and registers are those of release 1.1. Timing uses parasitics
extracted from the routed layout, 5% OCV and the specification's uncertainty. The SRAMs
have a typical Liberty view only, so every figure on a path through them, and the power,
are estimates. Valemount-DES is one flat level, so flat timing across a hierarchy does
not apply.

| target | limit | measured (so-10) |
|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.227 / +1.784 / +2.330 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.156 / +0.112 / +0.073 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +6.686 / +9.696 / +10.985 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.445 / +0.203 / +0.095 ns |
| port budgets (PHY at the pin, AXI, AHB, scan), func | specification | met |
| port skew at the port registers, shift, ss | <= 1.2 ns | 1.060 ns |
| core_clk insertion delay, ss / tt / ff (SRAM pins behind their gates included) | <= 3.5 ns | 3.447 / 1.931 / 1.293 ns |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.415 / 0.242 / 0.164 ns |
| clock arrival at every regional gate (17), ss | <= 1.2 ns | 0.810 ns at most |
| core flops behind a regional gate | >= 90% | 98.64% |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.140 / 0.073 ns |
| clock-pin slew at tt | <= 150 ps | 126 ps |
| slew limit (0.75 ns), ss | none over | none over, worst 0.678 ns (an SRAM address pin) |
| SRAM output load (27.56 fF) | none over | none over, worst 13.80 fF |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.8 ns (bench worst plus routed delays) |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.040% (0.71 mV), fed over the met5 straps |
| power on the workload, tt, release 1.1 (so-7) | | 140.0 mW |
| power on the workload, tt, release 1.2 (so-10) | <= 98.0 mW | 96.6 mW (clock 9.9 mW, SRAMs 66.9 mW of which 64.0 mW the limits' constant) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 |
| die area (bounding box of the L) | <= 8,230,500 um2 | 8,230,500 um2 |
| logic cells (planned size 37,000) | 37,000 | 37,033 logic cells |
| placed cells, cell area | | 46,222 cells, 0.543 mm2 of standard cells |
| utilization of the L, at floorplan / routed | 45% | 45.0% / 46.6% |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass |
| no control output unknown after reset (four-state, final netlist) | none | none |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) |
| mutants caught, general / control | >= 85% / 70% | 97% / 90% |

Power at every corner, on the workload and at idle (out of reset, every channel enabled,
no forward traffic), from the project's own power run in `make signoff` (pwr-3, same
netlist and parasitics; it reads 0.7 mW under the sign-off command's figure, a difference
in the combinational cells that was not traced pin by pin):

| mW, release 1.1 / 1.2 | workload ss | workload tt | workload ff | idle ss | idle tt | idle ff |
|---|---|---|---|---|---|---|
| SRAM (Liberty, estimate) | 25.94 / 2.90 | 25.94 / 2.90 | 25.94 / 2.90 | 0.14 / 0.14 | 0.14 / 0.14 | 0.14 / 0.14 |
| SRAM constant (8 x 8 mW) | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 | 64.00 / 64.00 |
| clock network | 15.94 / 8.18 | 19.50 / 9.96 | 22.23 / 11.33 | 2.42 / 2.51 | 2.93 / 3.04 | 3.34 / 3.46 |
| sequential | 17.16 / 8.85 | 22.61 / 11.61 | 26.08 / 13.40 | 2.49 / 2.58 | 3.08 / 3.19 | 3.55 / 3.67 |
| combinational | 6.13 / 6.28 | 7.26 / 7.44 | 7.98 / 8.17 | 0.14 / 0.14 | 0.01 / 0.01 | 0.01 / 0.01 |
| total | 129.17 / 90.20 | 139.32 / 95.91 | 146.23 / 99.79 | 69.19 / 69.37 | 70.16 / 70.38 | 71.04 / 71.29 |

The worst paths of each mode are in `runs/rt-15.rst`. The integration guide
(`doc/integration.rst`) gives the trunk latency per region, the power by unit and the other
hand-off figures.

What is closed:

* Specification (`doc/plan.rst`, with the floorplan as built), interface
  (`doc/interface.rst`) and design review (`doc/design_review.rst`, every row with its
  covering test or run, rows G1 to G8 for the clock gates of release 1.2).
* Reference model, RTL of every unit at full size, and the self-checking testbench:
  all eleven runs pass on the RTL and on the synthesized and final netlists. Every
  reset requirement is mapped to the run that covers it (`doc/verification.rst`).
* Clock gates for power: a gate on each SRAM port clock, enabled by the port's select, the
  codeword delay buffer in eight banks on gates of their own, region 8 open only after an
  event and each line buffer's region only for its own channel. Probes on every gate
  (`make gating-probes`, in CI) check that each port clock rises exactly at the selected
  edges, that no write into a bank is lost, and that every gate is open in reset and in
  scan shift.
* The flow from RTL to GDS, with DRC, LVS, antenna and routing clean. The SRAM outputs
  have a buffer at each pin, and each SRAM port its gate beside its clock pin. Weak
  drivers near the slew limit after global route are sized up. The test_clk branches to
  the port clock muxes are built in the clock trunk and held from data repair.
* A table of the endpoints that each timing exception covers, per mode
  (`doc/verification.rst`).
* Hand-off views (GDS, abstract LEF with the L, Liberty per corner, netlists, SPEF, SDC,
  trunk latency), each checked against the routed database by `make handoff`, and the
  integration guide for the chip team (`doc/integration.rst`).

What is open, or known and left as it is:

* The worst functional setup path at ss (+0.227 ns) is the new enable term of the line
  buffers, from the demux's channel register across the block to the enable flop of gate 4
  in the gate bank (13 repeaters, 4.76 ns). It meets timing with the specification's
  uncertainty and 5% OCV.
* Of the 140.0 mW of release 1.1, 64.0 mW is the 8 mW per SRAM that the limits add to
  the sign-off command's power whatever the activity, so the 30% cut to 98.0 mW asks
  for 55% of the rest.
* The fwd_clk side (aligner and forward FIFO write side) has no clock gate and draws
  about 2.3 mW at idle.
* The clock gate probes run on the RTL only. On the synthesized netlist the project's own
  Verilator set-up fails the locked bench itself, with or without the new gates, so the
  netlists' gates are covered by the sign-off command's gatesim (the locked bench on both
  netlists from three random starts and from all ones).
* Mutant 12 survives the sign-off draw, since it changes only power; a probe bench on RTL
  signals (`make probes`, run by CI) catches it. Mutants 101 and 107 sit in logic that no
  specified input reaches, decided in the design review. The control share of the draw
  depends on the proof of mutant 100 finishing within its time: in the release check of
  1.1 (a clean `make signoff` on commit 6b5e66e) it did not, and the control draw caught
  17 of 20 (85%) in place of 18 of 20 (`doc/verification.rst`).
* The placer keeps the decoder, the forward FIFO and the aligner in the upper-left leg,
  not in the decoder band that the plan gave them (`doc/plan.rst`, Floorplan).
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
lock,design,bench,mutants,coverage`, the bench's runs with the probes on RTL signals
and with the clock gate probes,
the flow through global placement with its checks, the floorplan and scan check, the
scan shift simulation, the four-state reset check and `signoff run --early` on the
placed database, and ends with a line `ci: N passed, M failed`. It took 24 minutes at 8 threads on a clean checkout of commit 99a9725, beside a layout
run (9 of 9 passed); release 1.1's CI took 20 minutes on a quieter machine, and the clock
gate probes add about 2 minutes.

## Sign-off

    make signoff

rebuilds the flow to GDS (each stage only when the content of its inputs changed),
writes the hand-off views and checks each against the routed database (`make
handoff`), writes the ten worst paths of each mode (`make paths`), runs `signoff run
signoff/valemount_des.toml` (every group, modes func and shift, corners ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95) and the project's own scripts: clock figures at every
corner and mode (`scripts/clock_report.tcl`), the floorplan and utilization check,
slot latency with the routed delays (`scripts/slot_latency.tcl`), the scan shift
simulation and the four-state check on the final netlist, and, beside the sign-off
command, the project's own power report at ss, tt and ff on the workload and at idle
(`make power-report`). It ends with a line `signoff: N passed, M failed`. From a clean
checkout it takes 100 to 160 minutes at 8 threads: 103 for so-7 (67 for the flow, 11 for
the hand-off views and their checks, 20 for the sign-off command), 112 for so-9 beside
another run, and 157 in the release check of 1.1 on a clean checkout of 6b5e66e (flow 100,
hand-off views 17, sign-off command 33). `signoff run signoff/valemount_des.toml
--release` applies the release bars; it passed for release 1.1 (so-8) and for release 1.2 (so-11),
and was not run for release 1.0, which had open items. The constraints set no `set_max_transition -clock_path`, so no
clock-path slew check of the project's own is needed; the clock report reads the clock
slew against the design limit anyway.

## Releases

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
| `make handoff`, `make slot-latency` | hand-off views in `build/handoff/`, slot latency with routed delays |
| `make eco` | the closure ECO on the routed database (variant eco; second version, not adopted) |
| `make paths` | the ten worst setup paths of each mode at ss and hold paths at ff, from the hand-off views |
| `make exception-table` | the endpoints that each timing exception covers, per mode |
| `make probes` | the bench's runs with probes on RTL signals |
| `make gating-probes` | the bench's runs with probes on every clock gate, on the RTL or on a hierarchical netlist given as `GATING_NETLIST` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make timing-report`, `make check-floorplan`, `make early` | placed timing by clock, floorplan and scan check, sign-off's early checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make readme-picture` | the picture of this page |
| `make ci` | the landing checks |
| `make bench` | the testbench through `signoff` |
| `make model`, `make cases` | model self-test, regenerated cases |
