# The eight-bank derivative: the block's settings, with the changes below.
source flow/table_xbar/setup.tcl
set ::design table_xbar_8bank

# The derivative's top holds the block as u_xbar, so every query by instance name carries that level.
set ::scan_exclude {*_sync.stage1_q* u_xbar.u_core_reset.* u_xbar.u_port_reset.*}
set endpoints {}
dict for {stage patterns} $::stage_endpoints {
    dict set endpoints $stage [lmap pattern $patterns { string cat u_xbar. $pattern }]
}
set ::stage_endpoints $endpoints

# placement
# Release 1.0's densest bin after repair held the west ports' input buffers and capture flops, which spreading
# cannot move west of the core edge. The cells of bins that are crowded only beside the keep-outs are padded,
# as in the 1.1 GHz grade.
set ::pad_keepout_sites 4
