# The eight-bank derivative: the block's floorplan settings, with the changes below.
source flow/table_xbar/floorplan.tcl

# SRAM field
# Four banks line each long edge as two mirrored pairs whose pin sides face a channel (N0> <N1 N2> <N3).
set ::north_banks {0 1 2 3}
set ::south_banks {4 5 6 7}

# bands, by the cells' module paths
# The west band keeps its units in a die 8 % shorter. At the block's 0.42 a bin of one bus's hash adders
# reached 55.2 % after placement; at 0.40 the band is about 4 um wider.
set ::band_density 0.40
set ::west_units [lmap pattern $::west_units { string cat u_xbar. $pattern }]
# The band between the SRAM rows is about 11 um tall inside the keep-outs. Closed to all but the entry queue
# and the merge units, it pushed the slices of the south banks into the mouths of the north channels, whose bin
# reached 58.2 % after placement. Those units are left free, and the band takes whichever cells need it.
set ::middle_units {}
set ::east_units [lmap pattern $::east_units { string cat u_xbar. $pattern }]

# ports
# The west edge is 7 % shorter than release 1.0's for the same ports, whose input cells made its densest bin.
set ::west_even_pitch 1

# supply bumps
# The chip's map has its rows 54.675 um apart, whatever the block's height.
set ::bump_row_spacing 54.675
