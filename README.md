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

The design is **not signed off**. It is routed to GDS, and the whole sign-off run ends
SIGNOFF OPEN: every check passes but two, which stand in `signoff/pending` (slew and
SRAM output load after routing, and clock-pin slew at the typical corner). The
project's own checks all pass. The RTL is frozen (below).

The figures come from run so-3: `make signoff` on a clean checkout of commit 25dd199,
which rebuilt the layout from RTL (run rt-3, flow of commit 759fc46) and ran the
sign-off command and the project's scripts on it. Timing uses parasitics extracted
from the routed layout, 5% OCV and the specification's uncertainty. The SRAMs have a
typical Liberty view only, so every figure on a path through them is an estimate.
Valemount-DES is one flat level, so flat timing across a hierarchy does not apply.

| target | limit | measured (so-3) |
|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.029 / +1.657 / +2.242 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.195 / +0.194 / +0.091 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +7.209 / +9.949 / +11.101 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.533 / +0.207 / +0.105 ns |
| port budgets (PHY at the pin, AXI, AHB, scan) | specification | met (sign-off's `sdc` check and its port-skew items) |
| core_clk insertion delay, ss / tt / ff | <= 3.5 ns | 3.372 / 1.905 / 1.271 ns |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.494 / 0.299 / 0.198 ns |
| clock arrival at every regional gate, ss | <= 1.2 ns | 0.426 ns |
| core flops behind a regional gate | >= 90% | 99.04% |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.058 / 0.065 ns |
| clock-pin slew at tt | <= 150 ps | **211 ps on 16 of 8,713 pins** (open) |
| slew and capacitance limits | none over | **7 slew and 4 load misses** (open) |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 249.9 ns (bench worst 235.9 ns plus 14.0 ns of routed delays) |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.054% (0.97 mV), fed over the met5 straps |
| power on the workload, tt | | 142.7 mW (SRAMs 90.0 mW, clock 22.2 mW) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 |
| logic cells (planned size 37,000) | 37,000 | 37,015 at `CMD_QUEUE_DEPTH` 31 |
| placed cells, cell area | | 47,562 cells, 0.544 mm2 of standard cells |
| utilization of the L, at floorplan / routed | 45% | 45.0% / 46.6% |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass |
| no control output unknown after reset (four-state, final netlist) | none | none |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) |
| mutants caught, general / control | >= 85% / 70% | 90% / 90% |

The trunk latency per region, a hand-off figure, is in `build/handoff/` after `make
handoff`. At ss with the routed parasitics it runs from 1.244 ns (region 7, the
command queue) to 2.687 ns (the far-leg SRAM branches).

What is closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review
  (`doc/design_review.rst`, every row with its covering test or run).
* Reference model, RTL of every unit at full size, and the self-checking testbench:
  all eleven runs pass on the RTL and on the synthesized and final netlists.
* The flow from RTL to GDS: synthesis, L floorplan, power grid, scan stitching,
  placement, the core_clk trunk with leaf trees, global and detailed routing, fill and
  GDS, with DRC, LVS, antenna and routing clean.
* Timing in both modes at every corner with extracted parasitics, the clock targets
  of the specification, crossings, equivalence, structure, power and IR drop.
* Hand-off views: GDS, abstract LEF with the L outline, Liberty per corner (each
  written with only that corner loaded), netlists, SPEF, SDC and trunk latency.

What is open (`signoff/pending`):

* Slew and capacitance after routing: 7 pins over the 0.75 ns slew limit at ss (worst
  0.919 ns), and 4 SRAM dout1 pins over their own 27.56 fF load limit (worst 60.0 fF).
  The repair after global route runs with margins, but routed wires and antenna diodes
  load these nets more. A scripted ECO stage on the routed database (`make eco`,
  `flow/eco.tcl`) was tried once and made the layout worse (`runs/eco-1.rst`), so it is
  not part of `make signoff` yet.
* Clock-pin slew at the typical corner: 211 ps against 150 ps on 16 of 8,713 clock
  pins, on leaf nets of the line-buffer regions, whose flops are spread across the die.
  Leaf nets over 0.2 ns at ss are split in the flow; these few are slow at tt but under
  that threshold at ss.
* The scan_in budget of the functional mode is nominal (2 ns), since those pins carry
  nothing there and the tester's 10 ns budget could not meet the 13.333 ns crossing
  bound into the chain heads of the other domains. The shift mode keeps the tester's
  budgets.
* The placer keeps the decoder, the forward FIFO and the aligner in the upper-left leg
  (picture), not in the decoder band under the rx edge that the plan gives them. Timing
  and the clock targets are met this way. Fences that held them in the band cost
  0.7 ns of core_clk setup and were not adopted (`runs/pl-4.rst`).
* The SRAM simulation model prints every access, so bench logs are large.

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
lock,design,bench,mutants,coverage`, the flow through global placement with its
checks, the floorplan and scan check, the scan shift simulation, the four-state reset
check and `signoff run --early` on the placed database, and ends with a line `ci: N
passed, M failed`. It took 17 minutes at 8 threads on a clean checkout of commit
34f758c.

## Sign-off

    make signoff

rebuilds the flow to GDS (each stage only when the content of its inputs changed),
writes the hand-off views (`make handoff`), runs `signoff run
signoff/valemount_des.toml` (every group, modes func and shift, corners ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95) and the project's own scripts: clock figures at every
corner and mode (`scripts/clock_report.tcl`), the floorplan and utilization check,
slot latency with the routed delays (`scripts/slot_latency.tcl`), the scan shift
simulation and the four-state check on the final netlist. It ends with a line
`signoff: N passed, M failed`. From a clean checkout it took 92 minutes at 8 threads
(run so-3: 63 for the flow, 29 for the checks). The constraints set no `set_max_transition -clock_path`, so no clock-path
slew check of the project's own is needed; the clock report reads the clock slew
against the design limit anyway.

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
| `make eco` | the closure ECO on the routed database (variant eco; first version, not adopted) |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make timing-report`, `make check-floorplan`, `make early` | placed timing by clock, floorplan and scan check, sign-off's early checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make readme-picture` | the picture of this page |
| `make ci` | the landing checks |
| `make bench` | the testbench through `signoff` |
| `make model`, `make cases` | model self-test, regenerated cases |
