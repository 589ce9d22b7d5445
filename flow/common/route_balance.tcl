# After global routing: the clock's branches onto one arrival again, on the routes

# The tree was balanced on placement wires. The global routes give each clock net its
# layers and detours, which detailed routing keeps, so we match the branches once more.
source $::env(TREE_BALANCE_TCL)

set ::tree_balance_before {global_route -start_incremental}
set ::tree_balance_after {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
estimate_parasitics -global_routing
::balance_branches grt

# Setup and hold again on the moved clock
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
