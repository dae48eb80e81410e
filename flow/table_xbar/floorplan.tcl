# The core holds the synthesized cells and the ten SRAMs at 48% utilization, in whole rows. The margin
# is 2.16 um, eight rows and 45 M4 tracks, so that the south SRAMs sit on the core edge with their M4
# pins on track. The north SRAMs sit up to one M4 pitch below the core edge for the same reason.
set ::utilization 0.48
set ::die_aspect 2.4
set ::core_margin 2.16
set ::row_height 0.27
set ::pin_pitch 0.048

# SRAM field
# Five banks line each long edge as mirrored pairs whose pin sides face a channel (N0> <N1 N2> <N3 N4>).
# The channel behind the fifth bank opens into the east band.
set ::pin_channel 20.0
set ::sram_halo 1.0

# Back-to-back banks stand two keep-outs apart. At the 0.02 um that the site grid left, their M4 obstructions
# broke the metal spacing rule.
set ::sram_gap 2.0
set ::bank_pattern {bank[^0-9]*([0-9]+)}
set ::north_banks {0 1 2 3 4}
set ::south_banks {5 6 7 8 9}

# bands, by the cells' module paths
# The west band is as wide as its units need at the band density, scan flops included (1.04 on the
# synthesized area). At 0.42 it leaves the clock tree and repair room under the 55% limit. The middle band
# lies between the SRAM rows, and the east band takes the rest of the width. Bank slices stay free, to sit
# in the channels beside their pins.
# The mapping tables sit in the west band beside the hash units and the scheduler that read them, since
# their 1,500 outputs cannot cross the field. The key crossbar, which gathers the entry read data from 640
# SRAM outputs, and the core side of the register port are left free to settle where their wires are
# shortest.
set ::band_density 0.42
set ::scan_growth 1.04
set ::west_units {gen_bus*.u_capture* gen_bus*.u_hash* u_scheduler* u_reg_bridge* u_map_table*}
set ::middle_units {u_entry_queue* gen_merge*}
set ::east_units {u_result_crossbar*}

# ports
set ::pin_layers {M4 M6}
set ::west_ports {clk rst_n reg_clk reg_rst_n key_valid* key_table* key_data* reg_* scan_en scan_in*}
set ::east_ports {res_* scan_out*}

# power grid
set ::m9_width 1.8
set ::m9_pitch 5.8

# An M8 strap lies on every rail, 0.22 um wide, so that M8 carries a bank's current sideways to the M9
# straps under whichever bumps are near. With one strap every 5.94 um, a bank that no pad of its row covered
# dropped over 3% (the bump shift study in the run records).
set ::m8_width 0.22
set ::m8_pitch 0.54
set ::sram_m8_width 0.34
set ::sram_m8_stripes 1

# supply bumps
# Every 25 um along a row, VDD and VSS alternating, gives each rail a bump every 50 um. A bump's pad is 16 um.
set ::bump_pitch 25.0
set ::bump_pad 16.0
