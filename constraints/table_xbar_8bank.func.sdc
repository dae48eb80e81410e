# functional mode of the eight-bank derivative: the block's functional constraints, unchanged
source constraints/table_xbar.func.sdc
