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

![Placed design](doc/valemount_des_place.png)

## Status

The design is **not signed off**. It is built and checked through global route.
Detailed routing, GDS and the whole sign-off run are the next stage of work.

The table reflects the runs up to commit a31cdfa of the flow, on the RTL of commit
6680c4d. Each figure names its run in the last column, and `runs/README.rst` gives the
commit of each run. Timing before the clock tree uses ideal clocks and placement
parasitics, so it is an estimate of the signed-off figure. The SRAMs have a typical
Liberty view only, so every figure on a path through them is an estimate too.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup slack, ss, 5% OCV, 3% uncertainty | >= 0 | +0.928 ns (placed) | pl-3 |
| fwd_clk, bc_clk, hclk setup slack, ss | >= 0 | +1.220, +16.263, +4.580 ns (placed) | pl-3 |
| hold slack, ff, 50 ps uncertainty | >= 0 | +0.125 ns (placed) | pl-3 |
| shift mode (test_clk) setup / hold | >= 0 | +13.496 / +0.173 ns (placed) | pl-3 |
| scan chains, shift through every chain | 8 chains | 8 of 8 pass, 8,721 cells, 3 lockup latches | pl-3, `make scan-sim` |
| no control output unknown after reset (four-state) | none | none (synthesized netlist) | `make xcheck` |
| drain of a 1,920-pixel line | <= 480 cycles | 480 cycles (RTL) | bench, workload |
| forward slot marker to first back-channel word | <= 360 ns | 230.9 ns (RTL, worst 235.9 over runs) | bench, workload |
| logic cells (planned size 37,000; ceiling 111,000) | 37,000 | 37,015 at `CMD_QUEUE_DEPTH` 31 | syn-depth |
| utilization of the L at floorplan | 45% | 45.0% (45.8% placed) | pl-3 |
| core_clk insertion delay | <= 3.5 ns | **4.139 ns at ss** (1.658 ff) | cts-2 |
| core_clk skew over both legs | <= 0.6 ns | 0.391 ns at ss, 0.189 at ff | cts-2 |
| clock arrival at every regional gate | <= 1.2 ns | 0.644 ns at ss | cts-2 |
| core flops behind a regional gate | >= 90% | 99.04% | cts-2 |
| fwd_clk insertion / skew | <= 3.0 / 0.5 ns | 2.206 / 0.061 ns at ss | cts-2 |
| RTL coverage, lines / branches | >= 90% | 100% / 100% (one listed exclusion) | signoff coverage |
| mutants caught, general / control | >= 85% / 70% | 90% / 90% | signoff mutants |
| static IR drop per rail (8 mW per SRAM) | <= 3% | not measured | |
| global route overflow, antenna violations after repair | 0 | 0, 0 | grt-4 |
| DRC, LVS, antenna, detailed routing | clean | not run | |
| setup and hold with extracted parasitics, every mode and corner | >= 0 | not run | |
| power | | not measured | |

What is closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review
  (`doc/design_review.rst`).
* Reference model with its self-test, RTL of every unit at full size, and the
  self-checking testbench. All eleven bench runs pass on the RTL. Coverage and the
  mutant bars are met.
* Synthesis, floorplan on the L outline, power grid, scan flop swap and stitching, and
  placement with timing repair at the slow and fast corners. Placed timing is met at
  the slow corner in both modes, and hold at the fast corner.
* The planned core_clk trunk with leaf trees below its taps, and global route with no
  overflow and no antenna violation after repair.
* The sign-off command's early checks (constraints, exceptions, taps) on the placed
  database.

What is open (`signoff/pending` lists each sign-off item that cannot pass yet):

* core_clk insertion delay is 4.139 ns at ss against 3.5 ns (cts-2). The placer
  spreads the decoder and the far line-buffer logic away from where the data flow puts
  them (the decoder band under the rx edge is empty), so trunks and leaf trees are
  long. Holding those regions in place is the next fix (`runs/cts-1.rst`). Clock
  figures so far use placement parasitics.
* The flow runs the planned trunk, the clock tree and global route with no overflow
  and no antenna violation left after repair (grt-4, `runs/grt-3.rst`). Detailed
  routing (`make route`), fill, GDS and the hand-off views (LEF, Liberty, netlist,
  SPEF, SDC) are not done.
* The whole sign-off run in both modes at every corner (its `make signoff` target is
  still to be written), and the
  project scripts that need the routed database: clock figures
  (`scripts/clock_report.tcl`), slot latency with routed path delays, IR drop, and the
  scan shift simulation on the final netlist (`scripts/scan_shift_sim.sh`, which
  passes on the stitched placed netlist).
* The four-state reset check (`scripts/xcheck.sh`) runs on a netlist only, since
  Icarus cannot read some of the RTL's constructs. CI runs it on the synthesized
  netlist, and the final netlist is still to come.
* The SRAM simulation model prints every access, so bench logs are large.
* RTL freeze has not been declared.

Valemount-DES is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's installed tools, used where they lie:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command (configuration in `signoff/`) |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing |
| KLayout | layout picture |
| Verilator | testbench (through `signoff`) and scan shift simulation |
| Icarus Verilog | four-state reset check |
| Python 3 | reference model and case generator |
| sky130A PDK (`$PDK_ROOT`): sky130_fd_sc_hd, sky130_sram_macros | cells and SRAM macros |

## Test command

    make ci

`.ci/run` calls it. It runs the model self-test, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its checks, the
floorplan and scan check, the scan shift simulation, the four-state reset check and
`signoff run --early` on the placed database, and ends with a line `ci: N passed, M
failed`. It takes about 19 minutes at 8 threads.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model, its self-test and the case generator |
| `tests/cases/` | generated link streams and expected results (from `model/gen_cases.py`) |
| `tests/scan/`, `tests/xcheck/` | scan shift and four-state reset benches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings and hooks (floorplan, pins, macros, grid, scan, clock trunk) |
| `scripts/` | project checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Main targets

| target | result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | flow stages under `build/flow/`, each rerun when the content of its inputs changes |
| `make timing-report`, `make check-floorplan`, `make early` | placed timing by clock, floorplan and scan check, sign-off's early checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, four-state reset check |
| `make readme-picture` | the picture of this page |
| `make ci` | the landing checks |
| `make bench` | the testbench through `signoff` |
| `make model`, `make cases` | model self-test, regenerated cases |
