# Output port against release 1.2

# read both versions from the work folder
read_slang output_port_old.sv output_port.sv
proc
memory -nomap
memory_map
opt_clean

# The asynchronous reset is modelled as a synchronous override in both versions. Since the proof holds in every
# state in which the matched registers agree, it covers the reset state and every state reached from it.
async2sync

# pair the registers and ports by name
equiv_make output_port_old output_port equiv
hierarchy -top equiv

# fail when an output has no pair
select -assert-none equiv/o:* equiv/t:$equiv %co1:+[Y] %d
select -assert-count 9 equiv/o:*

# prove every pair
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
