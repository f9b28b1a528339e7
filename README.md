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

![Routed design, cells without fill](doc/valemount_des_layout.png)

## Status

Release 1.0 of the block is made from run rt-5 and its sign-off runs so-4 and so-5,
and the design is **not signed off**. The layout is routed to GDS, and the whole sign-off run
ends SIGNOFF OPEN: every check passes but two, which stand in `signoff/pending`. One
net is over the slew limit, and in the shift mode test_clk reaches the port registers
of the fwd_clk domain too late. Of the project's own checks, the clock report misses
the core_clk insertion and skew limits at ss by 6 and 4 ps; the others pass. The RTL is
frozen (below).

The figures come from run so-4: `make signoff SIGNOFF_RECORD=1` on a clean checkout
of commit 641ecd8, which rebuilt the layout from RTL (run rt-5), wrote the hand-off
views and ran the sign-off command and the project's scripts on it
(`runs/rt-5.rst`). The release run so-5 is `make signoff` at commit 4b0a333 on the same
layout (every flow stage current by content): the same verdict with 28 checks passed,
the record check within 2% of so-4, and every hand-off check passed. The commits since
4b0a333 change only documents and run records. Timing uses parasitics
extracted from the routed layout, 5% OCV and the specification's uncertainty. The SRAMs
have a typical Liberty view only, so every figure on a path through them, and the
power, are estimates. Valemount-DES is one flat level, so flat timing across a
hierarchy does not apply.

| target | limit | measured (so-4) |
|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.169 / +1.937 / +2.424 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.249 / +0.184 / +0.092 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +7.443 / +10.076 / +11.177 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.539 / +0.227 / +0.105 ns |
| port budgets (PHY at the pin, AXI, AHB, scan), func | specification | met |
| port skew at the port registers, shift, ss | <= 1.2 ns | **1.717 ns** (open) |
| core_clk insertion delay, ss / tt / ff | <= 3.5 ns | **3.506** / 1.980 / 1.309 ns (open at ss) |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | **0.604** / 0.364 / 0.234 ns (open at ss) |
| clock arrival at every regional gate, ss | <= 1.2 ns | 0.425 ns |
| core flops behind a regional gate | >= 90% | 99.04% |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.073 / 0.072 ns |
| clock-pin slew at tt | <= 150 ps | 140 ps |
| slew limit (0.75 ns), ss | none over | **2 pins on one net, 0.794 ns** (open) |
| SRAM output load (27.56 fF) | none over | none over |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.0 ns (bench worst plus routed delays) |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.054% (0.97 mV), fed over the met5 straps |
| power on the workload, tt | | 142.9 mW (SRAMs 90.0 mW, clock 22.3 mW) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 |
| die area (bounding box of the L) | <= 8,230,500 um2 | 8,230,500 um2 |
| logic cells (planned size 37,000) | 37,000 | 37,015 at `CMD_QUEUE_DEPTH` 31 |
| placed cells, cell area | | 46,485 cells, 0.543 mm2 of standard cells |
| utilization of the L, at floorplan / routed | 45% | 45.0% / 46.6% |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass |
| no control output unknown after reset (four-state, final netlist) | none | none |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) |
| mutants caught, general / control | >= 85% / 70% | 93% / 90% |

The ten worst paths of each mode and the trunk latency per region, a hand-off figure,
are in `runs/rt-5.rst` and `doc/integration.rst`.

What is closed:

* Specification (`doc/plan.rst`, with the floorplan as built), interface
  (`doc/interface.rst`) and design review (`doc/design_review.rst`, every row with its
  covering test or run).
* Reference model, RTL of every unit at full size, and the self-checking testbench:
  all eleven runs pass on the RTL and on the synthesized and final netlists. Every
  reset requirement is mapped to the run that covers it (`doc/verification.rst`).
* The flow from RTL to GDS, with DRC, LVS, antenna and routing clean. The SRAM outputs
  have a buffer at each pin, and no read net is over the SRAM's load limit. No clock
  pin is over 150 ps at tt.
* Timing in both modes at every corner with extracted parasitics, crossings,
  equivalence, structure, power and IR drop. Functional setup at ss is +0.169 ns, and
  the SRAM read paths, which were the worst at +0.029 ns, now have +1.97 ns.
* A table of the endpoints that each timing exception covers, per mode
  (`doc/verification.rst`). Two bounds were narrowed to their written reasons.
* Hand-off views (GDS, abstract LEF with the L, Liberty per corner, netlists, SPEF, SDC,
  trunk latency), each checked against the routed database by `make handoff`, and the
  integration guide for the chip team (`doc/integration.rst`).

What is open (`signoff/pending`):

* One slow net: `u_output/_1532_`, an `o21ai_1`, drives 24 fF of routed wire, 0.794 ns
  at ss against 0.75 ns. Global route estimated it within its repair's margin. The long
  nets that failed before are closed by a 500 um wire bound in the repair after global
  route. Two scripted ECOs on the routed database were tried (`runs/eco-1.rst`,
  `runs/eco-2.rst`); the router then rewired trunk nets, which came out cut from their
  drivers, so no ECO is part of `make signoff`.
* Port skew in the shift mode: test_clk reaches the fwd_clk port registers 1.717 ns
  after the mean arrival, against 1.2 ns. Its net from the pin to the fwd_clk mux is
  buffered as data, since the flow knows test_clk only as a virtual clock.
* core_clk insertion 3.506 ns and skew 0.604 ns at ss, against 3.5 and 0.6 ns (the
  project's clock report). The leaf splitting that closed the clock-pin slew at tt made
  the spread line-buffer region later, and the trim brings every branch to it.
* Mutants 12 and 25 survive the sign-off draw, since they change only power or the
  cycle in which a count lands; a probe bench on RTL signals (`make probes`, run by CI)
  catches both. Mutants 101 and 107 sit in logic that no specified input reaches,
  decided in the design review.
* The placer keeps the decoder, the forward FIFO and the aligner in the upper-left leg,
  not in the decoder band that the plan gave them (`doc/plan.rst`, Floorplan).

## RTL freeze

The RTL is frozen at commit 6680c4d (`CMD_QUEUE_DEPTH` 31). The outline at freeze,
from run rt-3: die bounding box 3,100 x 2,655 um (8.23 mm2), L-shaped die of 6.21 mm2,
L core area 6,181,330 um2, utilization of the L 45.0% at the floorplan and 46.6%
routed (standard cells, taps and macros over the core polygon,
`scripts/check_floorplan.py`).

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
lock,design,bench,mutants,coverage`, the bench's runs with the probes on RTL signals,
the flow through global placement with its checks, the floorplan and scan check, the
scan shift simulation, the four-state reset check and `signoff run --early` on the
placed database, and ends with a line `ci: N passed, M failed`. It took 19 minutes at
8 threads on a clean checkout of commit 23d762a (8 of 8 passed).

## Sign-off

    make signoff

rebuilds the flow to GDS (each stage only when the content of its inputs changed),
writes the hand-off views and checks each against the routed database (`make
handoff`), writes the ten worst paths of each mode (`make paths`), runs `signoff run
signoff/valemount_des.toml` (every group, modes func and shift, corners ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95) and the project's own scripts: clock figures at every
corner and mode (`scripts/clock_report.tcl`), the floorplan and utilization check,
slot latency with the routed delays (`scripts/slot_latency.tcl`), the scan shift
simulation and the four-state check on the final netlist. It ends with a line
`signoff: N passed, M failed`. From a clean checkout it took 97 minutes at 8 threads
(run so-4: 64 for the flow, 11 for the hand-off views and their checks, 18 for the
sign-off command). `signoff run signoff/valemount_des.toml --release` applies the
release bars; it cannot pass while items stand in `signoff/pending`, and it was not
run for release 1.0. The constraints set no `set_max_transition -clock_path`, so no
clock-path slew check of the project's own is needed; the clock report reads the clock
slew against the design limit anyway.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout and figures are those of runs rt-5 and so-4
(commit 641ecd8), its hand-off views those of so-5 (commit 4b0a333), and
`doc/release_notes.rst` lists what it contains and its known limits. The block is not signed off: the three open items above stand, each with its
figure and cause in `signoff/pending` and `runs/rt-5.rst`.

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
| `make signoff` | the whole sign-off run and the project's own checks |
| `make timing-report`, `make check-floorplan`, `make early` | placed timing by clock, floorplan and scan check, sign-off's early checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make readme-picture` | the picture of this page |
| `make ci` | the landing checks |
| `make bench` | the testbench through `signoff` |
| `make model`, `make cases` | model self-test, regenerated cases |
