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

![Routed design of the L (rt-32, release 1.5): units coloured by clock region, SRAMs named, core_clk trunk in red](doc/valemount_des_layout.png)

The block comes on two outlines, each with its own layout and views: the L of release 1.3
(3,100 x 2,655 um, the picture above) and the compact derivative of release 1.4, the same L
with its bottom leg 272.0 um lower (3,100 x 2,383 um, `doc/valemount_des_compact_layout.png`).
Both carry the same RTL, SRAMs, pins of the PHY, interface, clocks, modes and both speed
grades.

## Status

The RTL at the head is that of release 1.5, which mends four defects (commit 5455c9b,
`doc/release_notes.rst`): the demux reads a first_header of 128 to 254 as 255 in the pointer
check too, a line dropped for room counts only once, the slot toggle and the FIFO pointers
take joint resets so that a reset of one side never moves them under a running far side, and
the shadows that the AHB slave samples have no reset. The bench has a test for each (the run
`+test=mends +seed=13`), which fails on the RTL before the mends; for the two reset-crossing
defects only the probe bench, which adds the skew, shows the fault.

Release 1.5's layouts are rt-32 (L) and rt-30 (compact outline), both judged by `make
signoff SIGNOFF_RECORD=1 THREADS=8` on clean checkouts of commit 8ee4978. rt-32 is the
routed database of rt-31 (commit df068c7, whose flow inputs up to detailed routing are
unchanged) taken through the L's new routed trunk trim, which took two padding cells off
region 9's trunk (`runs/rt-32.rst`). rt-30's flow inputs are those of the commit de839f9
that built it, so the content stamps left its layout as it was. The flow of these layouts
mends the misses of the first layouts of this RTL (rt-27 and rt-28) at their causes
(`runs/rt-29.rst`, `runs/rt-31.rst`, `runs/rt-32.rst`). Every figure below comes from these
runs:

* so-50, the L at 75 MHz: `SIGNOFF PASS valemount_des: 29 passed`
* so-51, the L at 90 MHz: `SIGNOFF PASS valemount_des_90: 29 passed`
* so-52, the compact outline at 75 MHz: `SIGNOFF PASS valemount_des_compact: 29 passed`
* so-53, the compact outline at 90 MHz: `SIGNOFF PASS valemount_des_compact_90: 29 passed`

**Both outlines of release 1.5 are signed off** at both grades: every sign-off run ends
`SIGNOFF PASS`, the L's `make signoff` ended `signoff: 21 passed, 0 failed` and the
compact outline's `signoff: 21 passed, 0 failed`. The figures come from commit 8ee4978.

| target | limit | L, 75 MHz (so-50) | L, 90 MHz (so-51) | compact, 75 MHz (so-52) | compact, 90 MHz (so-53) |
|---|---|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +1.367 / +3.475 / +4.340 ns | +0.322 / +2.420 / +3.252 ns | +1.109 / +3.250 / +4.221 ns | +0.064 / +2.205 / +3.176 ns |
| hold slack, func, ss / tt / ff | >= 0 | +0.038 / +0.199 / +0.095 ns | +0.038 / +0.199 / +0.095 ns | +0.220 / +0.172 / +0.071 ns | +0.220 / +0.172 / +0.071 ns |
| setup slack, shift, ss / tt / ff | >= 0 | +8.802 / +10.886 / +11.750 ns | +6.580 / +8.664 / +9.528 ns | +7.480 / +10.169 / +11.295 ns | +5.258 / +7.947 / +9.073 ns |
| hold slack, shift, ss / tt / ff | >= 0 | +0.516 / +0.199 / +0.095 ns | +0.516 / +0.199 / +0.095 ns | +0.483 / +0.172 / +0.071 ns | +0.483 / +0.172 / +0.071 ns |
| port skew at the port registers, shift, ss | <= 1.2 ns | 1.128 ns | same layout | 1.011 ns | same layout |
| core_clk insertion, ss / tt / ff (SRAM pins included) | <= 3.5 ns | 3.439 / 1.933 / 1.295 ns | same layout | 3.495 / 1.951 / 1.305 ns | same layout |
| core_clk skew over both legs, ss / tt / ff | <= 0.6 ns | 0.463 / 0.263 / 0.183 ns | same layout | 0.476 / 0.262 / 0.184 ns | same layout |
| clock arrival at every regional gate (17), ss | <= 1.2 ns | 0.815 ns at most | same layout | 0.815 ns at most | same layout |
| core flops behind a regional gate | >= 90% | 98.61% | same layout | 98.61% | same layout |
| fwd_clk insertion / skew, ss | <= 3.0 / 0.5 ns | 2.178 / 0.073 ns | same layout | 2.183 / 0.089 ns | same layout |
| clock-pin slew at tt | <= 150 ps | 127 ps | same layout | 140 ps | same layout |
| slew limit (0.75 ns) and SRAM output load, every corner | none over | none over | none over | none over | none over |
| forward slot marker to first back-channel word, pin to pin | <= 360 ns | 250.2 ns | 242.1 ns | 250.8 ns | 242.7 ns |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles | 480 cycles | 480 cycles | 480 cycles |
| static IR drop per rail (8 mW per SRAM) | <= 3% | 0.040% (0.71 mV) | same | 0.040% (0.71 mV) | same |
| power on the workload, tt (power report) | 75 MHz: <= 98.0 mW | 97.0 mW | no target | 97.1 mW | no target |
| DRC, LVS, antenna | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| router check (rules, opens, shorts) | pass | pass | pass | pass | pass |
| die area (bounding box) | <= 8,230,500 um2 (L), <= 7,400,000 um2 (compact) | 8,230,500 um2 | same | 7,387,300 um2 | same |
| placed cells, cell area |  | 44,902 cells, 0.542 mm2 | same | 44,886 cells, 0.543 mm2 | same |
| scan chains, shift through every chain (final netlist) | 8 chains | 8 of 8 pass | same | 8 of 8 pass | same |
| no control output unknown after reset (final netlist) | none | none | same | none | same |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) | same RTL | same RTL | same RTL |
| mutants caught, general / control | >= 85% / 70% | 90% / 85% (27 of 30, 17 of 20) | 90% / 85% (27 of 30, 17 of 20) | 90% / 85% (27 of 30, 17 of 20) | 90% / 85% (27 of 30, 17 of 20) |

Timing uses parasitics extracted from the routed layout, 5% OCV and the specification's
uncertainty. The SRAMs have a typical Liberty view only, so every figure on a path through
them, and the power, are estimates. Valemount-DES is one flat level, so flat timing across a
hierarchy does not apply. The slack and port skew rows come from the sign-off reports (the
shift setup row of earlier README versions came from the project's path tables, which time
the reset path delays alone), the clock figures from `scripts/clock_report.tcl` in `make
signoff`, the power from `make power-report`.

What is closed:

* The four RTL defects, each with its test in the bench (`doc/verification.rst`, Mended
  defects), and the reference model's two shared faults.
* On both outlines: every target, in both grades, of the sign-off command and of the
  project's own checks. core_clk insertion on the L, which rt-31 missed by 0.011 ns, holds
  in rt-32 at 3.439 ns after the routed trunk trim (`runs/rt-32.rst`).

What is open, or known and left as it is:

* The L meets core_clk insertion by 0.061 ns. The trunk allowances are good to about
  0.1 ns, and the routed trim levels the regions against their median only, so a later
  layout whose median region routes late can still miss insertion.
* The compact outline meets core_clk insertion by 5 ps, its 90 MHz setup by 0.064 ns on the
  SRAM read into the output register (an estimate on the typical-only SRAM view), and its
  core_clk slew limit by 9 ps at ss (`clock_sram_4_0`). It runs neither trunk trim of the L,
  since either would change its signed-off layout.
* The plain bench, and so the sign-off command's bench check, passes on the RTL before the
  mends for the two reset-crossing defects; only the probe bench (`make probes`, in CI)
  fails there. Mutant 104 cannot be made visible at the ports. In so-50 to so-53, as in
  so-42 to so-49, the proof of mutant 97 (a zero increment in the counters) did not finish,
  so it counts as a survivor.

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
Release 1.5 changes it at commit 5455c9b to mend four defects: a first_header of 128 to 254
is read as 255 in the pointer check too, a line dropped for room no longer counts again in
`lines_dropped_error` when the demux aborts it, the slot toggle and the FIFO pointers are
cleared only by joint resets (so a reset of one side alone never moves them under a running
far side), and the snapshot shadows and the push result have no reset. The ports, pins and
outlines stay those of release 1.4.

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
clean checkout of commit 5b8f99b it passed 17 of 17 in 83 minutes at 4 threads, beside a sign-off run and other
simulations; the testbench's builds take most of it (the bench check alone 53 minutes with its mutants).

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
`flow/trunk_compact.tcl`. `make trunk-corrections OUTLINE=l|compact TRUNK_RUN=ID` measures each
region's routed latest sink against the tree step's estimate on the outline's routed layout
and writes the file again, which reruns the flow from the tree step. `TRUNK_KEEP_NONE="2 4"`
gives the regions named no allowance, for regions whose leaf trees the flow now builds
otherwise than in the measured layout. The files in use were written from rt-29 (L) and
rt-28 (compact outline). On the L, global route ends with `flow/global_route_detours.tcl`,
which takes trunk padding off a region whose trunk the router took round a crowded channel
(`TRUNK_DETOUR_OUTLINES` in `flow/flow.mk`).

## Releases

Release 1.5 (RTL commit 5455c9b, layouts of commit 8ee4978) mends four RTL defects. Its
layouts are rt-32 (L) and rt-30 (compact outline), judged by the sign-off runs so-50 to
so-53 (`runs/rt-32.rst`); both are signed off at both grades. The earlier layouts of this
RTL, rt-27 and rt-28 (`runs/rt-27.rst`), rt-29 (`runs/rt-29.rst`) and rt-31
(`runs/rt-31.rst`), missed targets that the flow of 8ee4978 mends. Release 1.5 is tagged
`v1.5` (commit 8ee4978).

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
| `eco/` | the closure ECO script of runs eco-1 and eco-2 (not adopted), outside make and CI. It runs at commit 24673cf, where it is `flow/eco.tcl` behind `make eco` |
| `eco/read_path_sizing/` | the sizing ECO trial eco-3 on rt-27 and rt-28 (not adopted, outside make and CI, `runs/rt-27.rst`). It runs at commit 687bf23 on the hand-off database and SPEF of rt-27 or rt-28 (layouts of commit 5455c9b); `run_eco.sh` runs it from a scratch folder holding a checkout in `src/` and those views in `before/` |
| `flow/route_trunk_trim.sh` | the L's routed trunk trim, a stage of `make route` between detailed routing and the fill cells (`flow/route_trunk_latest.tcl` measures, `flow/route_trunk_trim.py` takes padding cells off and cuts their wire branches; `runs/rt-32.rst`). The routed trim trial rt-31c that came before it (not adopted) lies at commit f37fee0 in `eco/route_trunk_trim/` |

## Main targets

| target | result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | flow stages under `build/flow/` (`OUTLINE=compact`: `build/compact/flow/`), each rerun when the content of its inputs changes |
| `make trunk-corrections OUTLINE=l\|compact` | the trunk allowances measured on the outline's routed layout |
| `make handoff`, `make slot-latency GRADE=75\|90` | hand-off views of both grades in `build/handoff/` (`OUTLINE=compact`: `build/compact/handoff/`), slot latency with routed delays |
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
