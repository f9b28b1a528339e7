# Valemount-DES scan shift mode, 90 MHz grade: test_clk as in constraints/shift.sdc, and the held inputs
# bounded to one core_clk period of this grade (11.111 ns).
set core_period 11.111
source constraints/shift.sdc
