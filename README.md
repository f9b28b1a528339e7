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

The block is **signed off**: run so-7 ended `SIGNOFF PASS valemount_des: 29 passed`,
and every script of the project's own passed (`signoff: 14 passed, 0 failed`).
`signoff/pending` is empty. The RTL is frozen (below).

The figures come from run so-7: `make signoff SIGNOFF_RECORD=1 THREADS=8` on a clean
checkout of commit ab2e5ca with an empty build folder, which rebuilt the layout from RTL
(run rt-7, 67 minutes), wrote the hand-off views and checked each of them, and ran the
sign-off command and the project's scripts on it (103 minutes in all; `runs/rt-7.rst`).
It wrote `runs/signoff.csv`. The closure that led there is in `runs/rt-6.rst`. Timing
uses parasitics extracted from the routed layout, 5% OCV and the specification's
uncertainty. The SRAMs have a typical Liberty view only, so every figure on a path
through them, and the power, are estimates. Valemount-DES is one flat level, so flat
timing across a hierarchy does not apply.

| target | limit | measured (so-7) |
|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.246 / +1.949 / +2.434 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.179 / +0.123 / +0.071 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +7.139 / +9.928 / +11.083 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.433 / +0.180 / +0.100 ns |
| port budgets (PHY at the pin, AXI, AHB, scan), func | specification | met |
| port skew at the port registers, shift, ss | <= 1.2 ns | 1.055 ns |
| core_clk insertion delay, ss / tt / ff | <= 3.5 ns | 3.397 / 1.902 / 1.274 ns |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.503 / 0.292 / 0.199 ns |
| clock arrival at every regional gate, ss | <= 1.2 ns | 0.425 ns |
| core flops behind a regional gate | >= 90% | 99.04% |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.145 / 0.081 ns |
| clock-pin slew at tt | <= 150 ps | 131 ps |
| slew limit (0.75 ns), ss | none over | none over, worst 0.602 ns |
| SRAM output load (27.56 fF) | none over | none over, worst 13.68 fF |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.4 ns (bench worst plus routed delays) |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.054% (0.97 mV), fed over the met5 straps |
| power on the workload, tt | | 140.0 mW (SRAMs 90.0 mW, clock 19.4 mW) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 |
| die area (bounding box of the L) | <= 8,230,500 um2 | 8,230,500 um2 |
| logic cells (planned size 37,000) | 37,000 | 37,015 at `CMD_QUEUE_DEPTH` 31 |
| placed cells, cell area | | 45,880 cells, 0.538 mm2 of standard cells |
| utilization of the L, at floorplan / routed | 45% | 45.0% / 46.6% |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass |
| no control output unknown after reset (four-state, final netlist) | none | none |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) |
| mutants caught, general / control | >= 85% / 70% | 93% / 90% |

The worst paths of each mode are in `runs/rt-7.rst`. The integration guide
(`doc/integration.rst`) gives the trunk latency per region and the other hand-off figures.

What is closed:

* Specification (`doc/plan.rst`, with the floorplan as built), interface
  (`doc/interface.rst`) and design review (`doc/design_review.rst`, every row with its
  covering test or run).
* Reference model, RTL of every unit at full size, and the self-checking testbench:
  all eleven runs pass on the RTL and on the synthesized and final netlists. Every
  reset requirement is mapped to the run that covers it (`doc/verification.rst`).
* The flow from RTL to GDS, with DRC, LVS, antenna and routing clean, and every check of
  the sign-off command passed in so-7. The SRAM outputs have a buffer at each pin, and
  each SRAM clock pin a clock buffer beside it. Weak drivers near the slew limit after
  global route are sized up. The test_clk branches to the port clock muxes are built in
  the clock trunk and held from data repair.
* A table of the endpoints that each timing exception covers, per mode
  (`doc/verification.rst`).
* Hand-off views (GDS, abstract LEF with the L, Liberty per corner, netlists, SPEF, SDC,
  trunk latency), each checked against the routed database by `make handoff`, and the
  integration guide for the chip team (`doc/integration.rst`).

What is open, or known and left as it is:

* Mutants 12 and 25 survive the sign-off draw, since they change only power or the
  cycle in which a count lands; a probe bench on RTL signals (`make probes`, run by CI)
  catches both. Mutants 101 and 107 sit in logic that no specified input reaches,
  decided in the design review.
* The placer keeps the decoder, the forward FIFO and the aligner in the upper-left leg,
  not in the decoder band that the plan gave them (`doc/plan.rst`, Floorplan).
* The worst functional setup path at ss (+0.246 ns) is a lockup-latch scan hop, which
  carries nothing in the functional mode.
* The IR drop is fed over all met5 straps, since no bump positions are known.
* Antenna repair after global route gives the last net of a test_clk branch diodes in
  each round without clearing it; detailed route's antenna repair settles it, and the
  antenna check passes.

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
lock,design,bench,mutants,coverage`, the bench's runs with the probes on RTL signals
and with the clock gate probes,
the flow through global placement with its checks, the floorplan and scan check, the
scan shift simulation, the four-state reset check and `signoff run --early` on the
placed database, and ends with a line `ci: N passed, M failed`. It took 20 minutes at
8 threads on a clean checkout of commit d4fd488 (8 of 8 passed).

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
`signoff: N passed, M failed`. From a clean checkout it took 103 minutes at 8 threads
(run so-7: 67 for the flow, 11 for the hand-off views and their checks, 20 for the
sign-off command). `signoff run signoff/valemount_des.toml --release` applies the
release bars; it passed for release 1.1 (so-8) and was not run for release 1.0,
which had open items. The constraints set no `set_max_transition -clock_path`, so no
clock-path slew check of the project's own is needed; the clock report reads the clock
slew against the design limit anyway.

## Releases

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
