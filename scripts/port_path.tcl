# WORST SETUP PATH FROM ONE INPUT PORT, WITH ITS PIN-BY-PIN TERMS
# Reads a routed DEF and its slow-corner parasitics and prints the worst setup path from PATH_PORT with
# input pins shown, so that scripts/path_terms.py can split it into clock, cell and wire terms.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
# Parasitics first: the port budgets count from the registers' mean clock arrival, taken when the
# constraints are read.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
report_checks -path_delay max -from [get_ports $::env(PATH_PORT)] -format full_clock_expanded \
  -fields {input_pins slew cap fanout} -digits 4
