# Reads a spoiled copy of the constraints, which the flow must refuse
source flow/load.tcl
check_constrained
