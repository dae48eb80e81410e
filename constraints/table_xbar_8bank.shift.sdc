# scan shift mode of the eight-bank derivative: the block's shift constraints, unchanged
source constraints/table_xbar.shift.sdc
