# make settings of the 1.1 GHz grade: its design file and constraints, the block's own settings beneath its
# own, and the late kit release
DESIGN_JSON = design_1100.json
FUNC_SDC = constraints/table_xbar_1100.func.sdc
SHIFT_SDC = constraints/table_xbar_1100.shift.sdc
BASE_SETTINGS = $(wildcard flow/table_xbar/*.tcl)
KIT = late
