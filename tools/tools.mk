# Tool commands of the flow; the Makefile names only these variables

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# place and route, one Tcl script a stage, with the tool's own steps as hooks
LAYOUT = laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# equivalence of a layout's netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version
