# The 1.1 GHz grade: the block's settings, with the changes below.
source flow/table_xbar/setup.tcl

# clock tree
# At 1.0 GHz the RVT tree reached the registers 360 to 430 ps after the clock port at SS, so the 5 % derates
# alone parted launch and capture by about 40 ps on every path. The same tree in LVT, at the same footprints,
# is faster, and the derates then cost less.
set ::clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock_root_buffer BUFx12f_ASAP7_75t_L

# hold on the key ports
# Each key bit feeds its port register and the select of the next-lookup register, whose other input is the
# skid. Hold repair at the register's D pin put its delay behind that select, on the worst setup path of the
# first layout (two buffers, 72 ps at SS, from the scheduler's grant through the skid select). The key ports'
# hold delay goes behind their input buffers instead, ahead of the select.
set ::port_hold_ports {key_valid* key_table* key_data*}
set ::port_hold_cell HB2xp67_ASAP7_75t_R
set ::port_hold_margin 10
set ::port_hold_rounds 6

# placement
# Setup repair at 909 ps took the bin east of bank 4, where that bank's slice meets the key crossbar, to
# 56.0 % of the room beside the keep-out (run grade-run2), while the padding after repair, which measures the
# room beside the SRAMs alone, read it under 52 %. The cells of bins that are crowded only beside the keep-outs
# are padded by four sites: on that layout the bin fell to 54.0 % and no other bin rose. Padding them by
# two left it at 55.6 %; aiming global placement at 0.44 instead made a bin of hash cells 57.2 % (grade-run4).
set ::pad_keepout_sites 4
