# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(SRR_SDC)

# REPAIR
repair_timing_helper
detailed_placement
