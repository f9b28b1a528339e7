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

![Routed design of the L (rt-26): units coloured by clock region, SRAMs named, core_clk trunk in red](doc/valemount_des_layout.png)

The block comes on two outlines, each with its own layout and views: the L of release 1.3
(3,100 x 2,655 um, the picture above) and the compact derivative of release 1.4, the same L
with its bottom leg 272.0 um lower (3,100 x 2,383 um, `doc/valemount_des_compact_layout.png`).
Both carry the same RTL, SRAMs, pins of the PHY, interface, clocks, modes and both speed
grades.

## Status

Release 1.4.1 has two outlines, both rebuilt from a clean checkout of commit d58d700 with
the repeated weak-driver screen after global route. **The L is signed off at both speed
grades**: its clean run rt-26 (`make signoff SIGNOFF_RECORD=1 THREADS=8`) ended `signoff:
21 passed, 0 failed`, with `SIGNOFF PASS valemount_des: 29 passed` (so-30) and `SIGNOFF PASS
valemount_des_90: 29 passed` (so-31). **The compact outline has no target missed**: its
clean run rt-25 (`make signoff OUTLINE=compact SIGNOFF_RECORD=1 THREADS=8`) left no pin
over the slew limit, and so-32 and so-33 failed only on the pending row of that item, since
nothing failed under it. The row was removed (commit f6565a6), and the release runs of all
four configurations on one checkout of that commit ended: so-34 `SIGNOFF PASS valemount_des: 30 passed`, so-35 `SIGNOFF PASS valemount_des_90: 30
passed`, so-36 `SIGNOFF PASS valemount_des_compact: 30 passed` and so-37 `SIGNOFF PASS
valemount_des_compact_90: 30 passed` (each with `not applicable: frozen, rebuilt, levels,
faults` and its record check 17 of 17). **Both outlines are signed off at both grades.**
Later commits change documents and run records only.

| target | limit | L, 75 MHz (so-30) | L, 90 MHz (so-31) | compact, 75 MHz (so-32) | compact, 90 MHz (so-33) |
|---|---|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +1.413 / +3.474 / +4.367 ns | +0.259 / +2.384 / +3.248 ns | +1.148 / +3.328 / +4.237 ns | +0.065 / +2.283 / +3.192 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.122 / +0.154 / +0.086 ns | +0.122 / +0.154 / +0.086 ns | +0.112 / +0.199 / +0.084 ns | +0.112 / +0.199 / +0.084 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +7.144 / +9.961 / +11.161 ns | +4.922 / +7.739 / +8.939 ns | +7.310 / +10.011 / +11.141 ns | +5.088 / +7.789 / +8.919 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.473 / +0.175 / +0.086 ns | +0.473 / +0.175 / +0.086 ns | +0.545 / +0.214 / +0.096 ns | +0.545 / +0.214 / +0.096 ns |
| port budgets (PHY at the pin, AXI 6.0 ns, AHB 10 ns, scan), func | specification | met | met | met | met |
| port skew at the port registers, shift, ss | <= 1.2 ns | 1.130 ns | same layout | 1.140 ns | same layout |
| core_clk insertion delay, ss / tt / ff (SRAM pins included) | <= 3.5 ns | 3.459 / 1.935 / 1.294 ns | same layout | 3.461 / 1.933 / 1.301 ns | same layout |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.395 / 0.220 / 0.160 ns | same layout | 0.383 / 0.217 / 0.172 ns | same layout |
| clock arrival at every regional gate (17), ss | <= 1.2 ns | 0.813 ns at most | same layout | 0.814 ns at most | same layout |
| core flops behind a regional gate | >= 90% | 98.64% | same layout | 98.64% | same layout |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.154 / 0.075 ns | same layout | 2.180 / 0.080 ns | same layout |
| clock-pin slew at tt | <= 150 ps | 129 ps | same layout | 141 ps | same layout |
| slew limit (0.75 ns), ss | none over | none over, worst 0.702 ns | none over | none over, worst 0.690 ns | none over |
| SRAM output load (27.56 fF) | none over | none over, worst 6.97 fF at tt | same layout | none over, worst 6.87 fF at tt | same layout |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.8 ns (bench worst plus routed delays) | 242.7 ns | 250.2 ns | 242.1 ns |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles | 480 cycles | 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.040% (0.71 mV) | same | 0.040% (0.71 mV) | same |
| power on the workload, tt | 75 MHz: <= 98.0 mW | 96.9 mW | 99.0 mW (no target) | 97.2 mW | 99.3 mW (no target) |
| DRC, LVS, antenna, router violations | 0 | 0, clean, 0, 0 | same layout | 0, clean, 0, 0 | same layout |
| die area (bounding box) | <= 8,230,500 um2 (L), <= 7,400,000 um2 (compact) | 8,230,500 um2 | same | 7,387,300 um2 | same |
| placed cells, cell area | | 46,145 cells, 0.545 mm2 | same | 46,327 cells, 0.547 mm2 | same |
| utilization, at floorplan / routed | 45% (L), about 52% (compact) | 45.0% / 46.7% | same | 51.9% / 53.8% | same |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass | same | 8 of 8 pass | same |
| no control output unknown after reset (final netlist) | none | none | same | none | same |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) | same RTL | same RTL | same RTL |
| mutants caught, general / control | >= 85% / 70% | 97% / 85% | same RTL | same RTL | same RTL |

The L's figures come from rt-26 and its sign-off runs so-30 and so-31, the compact
outline's from rt-25 and so-32 and so-33 (their figures stand, since those runs failed only
on the pending row). Timing uses parasitics extracted from the routed layout, 5% OCV and the
specification's uncertainty. The SRAMs have a typical Liberty view only, so every figure on
a path through them, and the power, are estimates. Valemount-DES is one flat level, so flat
timing across a hierarchy does not apply. The setup rows of the shift mode include the
recovery checks on all four columns (release 1.4 gave the compact columns without them).

Power at every corner on the workload and at idle (out of reset, every channel enabled, no
forward traffic), from the project's own power runs in `make signoff` (L: rt-26; compact:
rt-25). Only the 75 MHz grade has a power target.

| mW, total | workload ss | workload tt | workload ff | idle ss | idle tt | idle ff |
|---|---|---|---|---|---|---|
| L, 75 MHz | 90.83 | 96.69 | 100.65 | 69.38 | 70.39 | 71.31 |
| L, 90 MHz | 92.44 | 98.73 | 102.99 | 69.57 | 70.63 | 71.57 |
| compact, 75 MHz | 91.08 | 96.99 | 100.95 | 69.59 | 70.64 | 71.57 |
| compact, 90 MHz | 92.74 | 99.09 | 103.35 | 69.81 | 70.91 | 71.88 |

Of each total, 64.0 mW is the 8 mW for each SRAM that the sign-off limits add whatever the
activity. The power by group and by unit for each outline and grade is in the integration
guide (`doc/integration.rst`, Power).

What is closed:

* Both outlines at both grades, every target of the specification: setup and hold at every
  corner in both modes, the port budgets, core_clk insertion and skew over both legs at every
  corner, gate arrival, gated share, fwd_clk, test_clk port skew in shift, clock-pin slew at
  tt, signal slew at every corner, SRAM output load, slot latency, drain, IR drop, DRC, LVS,
  antennas, die area and the 75 MHz power goal (L 96.9 mW, compact 97.2 mW, against
  98.0 mW). `signoff/pending` is empty.
* The compact outline's slew net of release 1.4 (`u_output/_1294_`, 0.841 ns in rt-24): the
  timing repair after global route had removed the buffer that the weak-driver screen
  counted on. The screen now runs again after the repair and after antenna repair, and the
  net reads 0.479 ns at ss in rt-25 (`runs/rt-25.rst`).
* The 90 MHz margin of the compact outline was traced against the L's: the SRAM read class
  lost most of it in that same driver, and the `m_axis_tready` class, now the worst on both
  outlines, has the same geometry on both.
* The compact outline: 3,100 x 2,383 um (7,387,300 um2 against the ceiling of 7,400,000 um2),
  51.9% utilization at the floorplan and 53.8% routed, with the PHY pins at the L's offsets
  from the notch corner and the met5 pins on the L's lines moved by 272.0 um (checked by
  `make handoff`).
* Every own script that reads an outline, its layout or its build folder takes `OUTLINE`; CI
  places both outlines and checks each against the other's floorplan windows.

What is open, or known and left as it is:

* The compact outline's `make signoff` (rt-25) ran its sign-off step with the pending row
  still in place, so it ended `signoff: 19 passed, 2 failed`, the two being the sign-off runs
  that failed on that row alone. The PASS verdicts of the compact configurations come from
  the release runs on the same layout, not from a second `make signoff`.
* Margins stay thin: setup at 90 MHz +0.065 ns (compact) and +0.259 ns (L) at ss on
  `m_axis_tready`, and core_clk insertion at ss 3.461 ns (compact) and 3.459 ns (L) against
  3.5 ns.
* `u_output/_1294_` on the compact outline reaches its largest strength (`a21oi_4`) and
  leaves global route at 0.475 ns in the estimate, over the 0.45 ns screen (0.479 ns
  routed). The screen sizes loads, which raises the slew that strong drivers see, and strong
  drivers are not screened (worst routed 0.690 ns, compact, on an SRAM address net).
* The control mutant share is 85% (17 of 20) in so-30 to so-33: the equivalence proof of
  mutant 100 (adding a zero increment in the counters) was left undecided in these runs,
  which shared the machine with the other outline's run, so it counts as a survivor, beside
  mutants 12, 101 and 107.
* The compact trunk corrections were measured once (rt-20). The L keeps the notes of release
  1.3: region 2 and 6 allowances from rt-16's routing, the 90 MHz gate-probe group rule for
  the reset runs, the fwd_clk side without a clock gate (about 2.3 mW at idle), and the
  decoder, FIFO and aligner in the upper-left leg. The IR drop is fed over all met5 straps,
  since no bump positions are known.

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
lock,design,bench,mutants,coverage` with the 75 MHz configuration of the L and, beside it,
`signoff run --only lock,design,bench` with the 90 MHz one (the locked bench at 13.333 and at
11.111 ns), the bench's runs with the probes on RTL signals, the clock gate probes at both
core_clk periods, the equivalence proof of the output port against release 1.2 (`make
equiv`), the bench of the hresetn core copy at both periods (`make reset-probe`), and then
for each outline the flow through global placement (both in the background from the start),
the floorplan and scan check with the outline's own windows, the same check against the other
outline's windows (which must fail on the outline and its utilization), the scan shift
simulation and `signoff run --early` of both grades' configurations on the placed database,
with the four-state reset check once. It ends with a line `ci: N passed, M failed`. On a
clean checkout of commit d58d700 it passed 17 of 17 in 22 minutes at 4 threads, beside two layout runs at 8 threads.

## Sign-off

    make signoff                   # the L
    make signoff OUTLINE=compact   # the compact outline, in build/compact/

rebuilds the outline's flow to GDS (each stage only when the content of its inputs changed),
writes the hand-off views of both grades and checks each against the routed database (`make
handoff`, which also checks the abstract's met5 pins and PHY pins against the L's), writes
the ten worst paths of each mode for each grade (`make paths GRADE=75|90`), and runs the
sign-off command with both grades' configurations of the outline side by side on the one
layout: `signoff/valemount_des.toml` and `signoff/valemount_des_90.toml` for the L,
`signoff/valemount_des_compact.toml` and `signoff/valemount_des_compact_90.toml` for the
compact outline, every group, modes func and shift, corners ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. Then come each grade's power report at ss, tt and ff on the workload and at
idle (`make power-report GRADE=75|90`), a check that both reports name the same GDS and
database, and the project's own scripts: clock figures at every corner and mode
(`scripts/clock_report.tcl`), the floorplan and utilization check with the outline's
windows, slot latency with the routed delays for each grade (`scripts/slot_latency.tcl`),
the scan shift simulation and the four-state check on the final netlist. It ends with a line
`signoff: N passed, M failed`. From a clean checkout it takes about 125 (compact, rt-24) to 140 (L, rt-19) minutes at
8 threads alone, and 156 (L, rt-26) to 182 (compact, rt-25) minutes with both outlines built side by side. `signoff run CONFIG --release` applies the release bars. The constraints set no
`set_max_transition -clock_path`, so no clock-path slew check of the project's own is
needed; the clock report reads the clock slew against the design limit anyway.

The trunk of each outline takes its routing allowances from `flow/trunk_l.tcl` or
`flow/trunk_compact.tcl`. `make trunk-corrections OUTLINE=compact TRUNK_RUN=ID` measures each
region's routed latest sink against the tree step's estimate on the outline's routed layout
and writes the file again, which reruns the flow from the tree step.

## Releases

Release 1.4.1 (commit f6565a6): both outlines rebuilt with the repeated weak-driver screen,
the L as rt-26 (so-30, so-31) and the compact outline as rt-25 (so-32, so-33), and the
release runs so-34 to so-37 of all four configurations on one checkout of f6565a6, each
`SIGNOFF PASS ...: 30 passed` (`runs/rt-25.rst`). Tags
may not travel with a checkout, so the release notes name the commit.

Release 1.4 is tagged `v1.4`: the L of release 1.3, rebuilt from a clean checkout as rt-19
and judged again as so-22 and so-23, and the compact outline's layout rt-24 with its
sign-off runs so-24 and so-25, not signed off (one listed miss). The release runs so-26 to
so-29 ran `signoff run CONFIG --release` for all four configurations on one checkout of
commit d10f4fb: the L's pass, the compact outline's fail on the listed item.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | flow stages under `build/flow/` (`OUTLINE=compact`: `build/compact/flow/`), each rerun when the content of its inputs changes |
| `make trunk-corrections OUTLINE=compact` | the trunk allowances measured on the outline's routed layout |
| `make handoff`, `make slot-latency GRADE=75\|90` | hand-off views of both grades in `build/handoff/` (`OUTLINE=compact`: `build/compact/handoff/`), slot latency with routed delays |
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
| `make readme-picture`, `make readme-picture OUTLINE=compact` | the picture of this page, and the compact outline's in `doc/` |
| `make ci` | the landing checks |
| `make bench GRADE=75\|90` | the testbench through `signoff`, at the grade's core_clk period |
| `make model`, `make cases` | model self-test, regenerated cases |
