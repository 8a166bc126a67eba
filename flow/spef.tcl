# Parasitics of the routed block at one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/srch.def
source $::env(RC_FILE)

# The kit's rule sets for the slow and fast ends scale resistance and
# capacitance about the nominal set; the flow's rules are scaled alike.
lassign $::env(RC_FACTORS) resistance capacitance
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
write_spef $::env(FINAL_DIR)/spef/$::env(CORNER).spef
