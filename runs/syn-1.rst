First synthesis and the command queue depth
===========================================

The first synthesis of the full RTL with the flow's settings (hierarchy kept,
``-noabc`` with the area script of ABC, empty adder map) gave 39,345 cells with
``CMD_QUEUE_DEPTH`` at 32 (run syn-1). The planned size is 37,000 logic cells, and the
review found that the unit estimates alone could not say whether the depth range of
16 to 64 reaches it.

Depth sweep (syn-depth)
-----------------------

The RTL of commit 913cbe6 was synthesized at four depths, and each netlist was read by
``signoff run --only size``, whose ``logic_cells`` leaves buffers and ties out.

===== =========== =========== =========
depth synth_cells logic_cells registers
===== =========== =========== =========
29    38,363      36,562      8,580
30    38,742      36,935      8,645
31    38,828      37,015      8,710
32    39,097      37,276      8,775
===== =========== =========== =========

An entry costs 80 to 370 logic cells depending on how the pointer decode maps, so the
depth moves the count in coarse steps. Depth 31 comes nearest 37,000 (15 over) and is
now the default. The planned size needs no correction.

Cells by unit at depth 31
-------------------------

From ``synth_stat.txt`` of the depth-31 run (every cell, buffers included):

======================================= ======
unit                                    cells
======================================= ======
RS decoder (delay buffer 7,842)         13,692
command queue                           6,614
counters                                5,676
line buffers (four)                     2,792
rx aligner                              1,980
forward FIFO                            1,792
AHB slave                               1,485
output port                             1,448
packet demux                            1,343
response FIFO                           760
framer                                  491
slot control, GPIO, configuration,      about 750
clocks, resets, gate bank
total                                   38,836
======================================= ======

Against the plan's estimates, the decoder (11,000 planned) and the counters came out
larger, and the AHB slave (6,500 planned with the counters) smaller, because the
counter snapshot is held in the core and read by the slave directly.
