# Bad input for the placed design check: the functional constraints plus one that names a port
# the block does not have, and a clock on a port that is not there.
source constraints/psm_func.sdc
set_input_delay -clock clk 1.0 [get_ports smp_missing]
