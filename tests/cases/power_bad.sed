# Deliberately bad case for the idle power check: the lanes' clock gate is held open.
# Their registers all have enables, so the workload still passes, but the
# lanes are clocked at idle. make idle-power-bad runs the workload on a copy of
# the netlist edited by this script and expects the check to fail.
/u_gate_lanes\.u_cell/,/;/ s/\.GATE([^)]*)/.GATE(1'b1)/
