# Tool commands of the flow; the Makefile names only these variables

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# place and route, one Tcl script a stage
LAYOUT = laypnr -exit

# equivalence of a layout's netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version
