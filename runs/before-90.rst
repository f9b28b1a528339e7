Before run of the 90 MHz grade: rt-15 timed at 11.111 ns
=========================================================

This run sets the before column of the 90 MHz grade. It times the routed layout of
release 1.2 (rt-15) with the 90 MHz constraints, so that each change of the grade is
judged against the real clock tree. A run at placement would have ideal clocks, and the
regional gate enables, whose capture lies near the root and whose launch lies at the
leaves, would look about 2.7 ns better than they are.

What was run
------------

``scripts/class_report.tcl`` on the hand-off database of rt-15 with its extracted ss
SPEF, the ss Liberty views and ``constraints/func_90.sdc``, all clocks propagated. It was
run in the working checkout, with ``RT15`` standing for the checkout of rt-15::

    CLASS_DB=$RT15/build/handoff/valemount_des.odb \
    CLASS_SPEF=$RT15/build/handoff/valemount_des_ss_100C_1v60.spef \
    CLASS_SDC=constraints/func_90.sdc CLASS_CORNER=ss_100C_1v60 \
    CLASS_OUT=func_90_ss.tsv KIT_VIEWS=build/flow/kit \
    openroad -exit -no_init -threads 4 scripts/class_report.tcl

The constraints were those of commit 694527b: every crossing bound to core_clk is one
period of 11.111 ns from either edge, but the bound between fwd_clk, bc_clk and hclk of
commit 73e2e5e was not yet in, so the scan hops between those chains were timed by edge
pairs. The script times every endpoint's worst setup path, sorts it into a class by its
start, end and clocks, and writes each endpoint to the TSV file. From the log::

    [WARNING STA-1010] No common period was found between clocks core_clk and fwd_clk.
    [WARNING STA-1010] No common period was found between clocks core_clk and bc_clk.
    [WARNING STA-1010] No common period was found between clocks core_clk and hclk.
    class_report: constraints/func_90.sdc at ss_100C_1v60 on .../rt15/build/handoff/valemount_des.odb, setup, 26920 endpoints
    class_report: regional_gate_enable      -1.929     -3.393         3        34  u_demux/lb_channel[1]$_DFFE_PN0P_/Q (core_clk) -> u_gate_bank/enable_q[4]$_DFF_PN1_/D (core_clk)
    class_report: input_port                -1.808    -61.454        76       299  hresetn (hclk) -> u_clock_reset/u_hresetn_in_core/capture_q$_DFF_PN0_/D (core_clk)
    class_report: worst setup slack -1.929 ns, TNS -64.847 ns, 79 endpoints under 0

The warnings mean that 11.111 ns has no common multiple with the other periods within the
tool's range, so a path between core_clk and another clock that no bound covered would be
timed by an arbitrary edge pair.

Results by class
----------------

All figures are setup slack in ns at ss_100C_1v60 with 5% OCV and the 90 MHz
uncertainty. SRAM paths use the typical Liberty view, so those rows are estimates.

=========================  =========  =======  =======  =======  ===============================================================
class                      endpoints  worst    TNS      under 0  worst path
=========================  =========  =======  =======  =======  ===============================================================
core register to register  21,122     +0.127   0        0        ``u_demux/lb_channel[0]`` to ``u_lb0/write_entry_q[4]``
regional gate enables      34         -1.929   -3.393   3        ``u_demux/lb_channel[1]`` to ``u_gate_bank/enable_q[4]``
SRAM port gate enables     16         +2.928   0        0        ``u_demux/lb_channel[1]`` to ``u_lb2/u_sram_odd/u_write_gate``
SRAM read                  128        +0.926   0        0        ``u_lb1/u_sram_odd`` dout1[1] to ``u_output/skid_data_q[1][33]``
SRAM write                 416        +2.805   0        0        ``u_demux/lb_data[6]`` to ``u_lb2/u_sram_odd`` din0[6]
crossings                  2,221      +6.008   0        0        ``u_resp_fifo/entry_q[4][8]`` (core_clk) to ``u_ahb/hrdata[8]``
lockup hops                6          +1.142   0        0        ``scan_lockup_7_1`` (bc_clk) to ``u_fwd_fifo/u_read_gray_sync``
input ports                299        -1.808   -61.454  76       ``hresetn`` to ``u_clock_reset/u_hresetn_in_core/capture_q``
output ports               120        +2.723   0        0        ``u_output/m_axis_tkeep[6]`` to ``m_axis_tkeep[7]``
reset recovery             2,558      +1.698   0        0        ``u_core_reset_sync/stable_q`` to SET_B of ``enable_q[0]``
all                        26,920     -1.929   -64.847  79
=========================  =========  =======  =======  =======  ===============================================================

The 34 gate-enable endpoints are the D and SCD pins of the 17 enable flops. The failing
input ports are ``hresetn`` (1 endpoint) and ``m_axis_tready`` (75 endpoints, -1.451 to
-0.015 ns). The next worst input ports are ``scan_in`` (+3.856 ns, a nominal budget),
``ahb_haddr`` (+4.408 ns) and ``phy_rx_valid`` (+7.834 ns).

Cause of each failure
---------------------

Three classes fail. Each is a structure of release 1.2 that the shorter period breaks:
the period shrinks by 2.222 ns and the uncertainty by only 0.066 ns, so a core_clk path
loses 2.156 ns against its 75 MHz slack and a bound of one period loses 2.222 ns. The same
paths at 13.333 ns are those of so-10 and of ``make paths`` on rt-15:

================================================  =================  ================
path                                              13.333 ns (so-10)  11.111 ns (here)
================================================  =================  ================
line buffers' enable term into ``enable_q[4]``    +0.227             -1.929
``hresetn`` into its core_clk synchronizer        +0.414             -1.808
``m_axis_tready`` into ``m_axis_tdest[0]``        +0.705             -1.451
================================================  =================  ================

The figures after the fixes are those of the layout runs rt-16 and rt-18 (``runs/rt-16.rst``, ``runs/rt-18.rst``).

Regional gate enables. The 17 enable flops stand beside their gates in the bank at the
core_clk pin and are clocked from the ungated root. The registers that their terms are
built from are leaves, clocked 3.0 to 3.45 ns after the pin at ss (so-10), so every path
into an enable flop has the period less about 2.7 ns: the worst path of rt-15 shows a
clock skew of -2.745 ns. The line buffers' terms of release 1.2 include the demux's
channel register and each buffer's own state, and cross the block with 13 repeaters
(4.76 ns). At 11.111 ns ``enable_q[4]`` (channel 2) fails by 1.929 ns, ``enable_q[5]``
(channel 3, from the fwd reset copy) by 0.753 ns and ``enable_q[2]`` (channel 0) by
0.711 ns, and ``enable_q[3]`` keeps +0.296 ns. The fix clocks the enable flops through a
chain of delay cells to 0.5 ns before the trunk's target (``flow/clock_trunk.tcl``),
which should give back about 2.2 of the 2.7 ns. The gates stay at the root, so the path
from each enable flop to the gate beside it takes the difference instead.

``hresetn``. The pin went straight into the core_clk synchronizer, so the crossing's bound
counted from the pin. Its arrival is the 10 ns AHB input budget, counted from the mean
hclk arrival at the block's registers, plus 0.59 ns of path, which no layout brings under
11.111 ns. The fix starts the core copy at an hclk register
(``u_clock_reset.hresetn_hclk_q``), so the bound counts from that register's clock edge,
as for the other requests from hclk. The core copy is then released one hclk cycle later
than in release 1.2, and the AHB logic still takes the pin.

``m_axis_tready``. TREADY arrives 6.0 ns after core_clk and went through the output
register's choice between the skid buffer and the arriving beat into the data, keep,
last, user, dest and valid flops (5.04 ns from the pin to ``m_axis_tdest[0]`` in rt-15).
The fix lets TREADY only enable the output register and chooses the next beat from
registers, with the same behaviour cycle for cycle.

Margins that are not failures
-----------------------------

The worst core register-to-register path (+0.127 ns) is the demux's channel register
into line buffer 0's write entry, the same start point as the worst enable term. The SRAM
read paths keep +0.926 ns on the typical view only. The lockup hop of +1.142 ns runs from
bc_clk through ``scan_lockup_7_1`` into the forward FIFO's read pointer synchronizer on
fwd_clk. No functional path joins those two clocks, and its slack is set by the edge pair
that the tool chose, so commit 73e2e5e bounds every path between fwd_clk, bc_clk and hclk
to one core_clk period with no hold check, like the other crossings.

What was not run
----------------

Only setup at ss in the functional mode was timed. Not run: the tt and ff corners, hold
at any corner, the shift mode with ``constraints/shift_90.sdc``, and the constraints of
commit 73e2e5e. The bench, the clock report and the power report were not part of this
run. These, and every figure after the fixes, come from the layout runs closed with the
90 MHz constraints (``runs/rt-16.rst``, ``runs/rt-18.rst``).
