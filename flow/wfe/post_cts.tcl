# After the tree: tap balance, then timing repair against the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC measures only once the tree is
# flagged as built, so the SDC is read again here before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(WFE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
