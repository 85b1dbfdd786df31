# Constraints before global routing

# Read the constraints again with the built tree, so that the repair after
# global routing works to the current transition limit and port budgets
set ::clock_tree_built 1
source $::env(TOP_SDC)
