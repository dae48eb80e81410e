# functional mode of the 1.1 GHz grade: the core clock at 909 ps, and crossings and reset releases bounded by
# that period; the port budgets and everything else are the block's functional constraints
set ::core_period 909
set ::crossing_bound 909
source constraints/table_xbar.func.sdc
