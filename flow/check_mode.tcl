source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage 4_place
read_checked_constraints $::env(MODE_SDC)
check_constraints

finish_checks 4_place.$::env(MODE) 4_place
