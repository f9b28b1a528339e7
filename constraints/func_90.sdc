# Valemount-DES functional mode, 90 MHz grade: core_clk at 11.111 ns with 3% setup uncertainty (0.334 ns).
# Every other clock, budget and exception is that of constraints/func.sdc, whose bounds of one core_clk period
# take this period.
set core_period 11.111
set core_setup_uncertainty 0.334
source constraints/func.sdc
