# make settings of the eight-bank derivative: its design file and constraints, the block's settings beneath its
# own, and the late kit release
DESIGN_JSON = design_8bank.json
FUNC_SDC = constraints/table_xbar_8bank.func.sdc
SHIFT_SDC = constraints/table_xbar_8bank.shift.sdc
COMMON_SDC = constraints/table_xbar.common.sdc
BASE_SETTINGS = $(wildcard flow/table_xbar/*.tcl)
KIT = late
