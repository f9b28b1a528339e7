# Slow and fast corners of the flow

# Load the standard cells and the flow's SRAM view at both corners.
set kit $::env(KIT_VIEWS)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
