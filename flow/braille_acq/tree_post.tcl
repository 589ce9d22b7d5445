# After the top's tree: the common steps, then the partitions' branch against the core's

source $::env(TREE_REPAIR_TCL)
source $::env(TREE_BALANCE_TCL)

set ::tree_balance_before {}
set ::tree_balance_after {detailed_placement; estimate_parasitics -placement}
::balance_branches cts

# Timing again with the branches moved
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
