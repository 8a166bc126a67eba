# The functional constraints with one port that the design lacks
source flow/srch_func.sdc
set_input_delay {*}$core -max 2.9 [get_ports smp_strobe]
