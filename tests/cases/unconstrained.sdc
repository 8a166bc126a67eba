# The functional constraints with the decision output left without a budget
source flow/srch_func.sdc
unset_output_delay -clock clk [get_ports dec_ready]
