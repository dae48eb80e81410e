# The 1.1 GHz grade is a drop-in for release 1.0: the block's floorplan settings, in release 1.0's die and
# core, with its SRAM field and pins where they were released.
source flow/table_xbar/floorplan.tcl
source flow/table_xbar_1100/release_floorplan.tcl
