# scan shift mode of the 1.1 GHz grade: both clocks shift at 100 MHz as in the block's shift constraints, with
# crossings and reset releases bounded by the grade's core period
set ::crossing_bound 909
source constraints/table_xbar.shift.sdc
