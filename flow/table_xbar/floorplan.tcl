# The core holds the synthesized cells and the ten SRAMs at 48% utilization. Its height is a multiple of
# 2.16 um, which is both eight rows and 45 M4 tracks, so that SRAMs flush with the core edge keep their M4
# pins on track.
set ::utilization 0.48
set ::die_aspect 2.4
set ::core_margin 2.16
set ::height_step 2.16

# SRAM field
# Five banks line each long edge as mirrored pairs whose pin sides face a channel (N0> <N1 N2> <N3 N4>).
# The west band keeps capture, hash, scheduler and register port, and the field starts 45 um into the core.
# The channel behind the fifth bank opens into the east band.
set ::west_band 45.0
set ::pin_channel 20.0
set ::sram_halo 1.0
set ::bank_pattern {bank[^0-9]*([0-9]+)}
set ::north_banks {0 1 2 3 4}
set ::south_banks {5 6 7 8 9}

# ports
set ::pin_layers {M4 M6}
set ::west_ports {clk rst_n reg_clk reg_rst_n key_valid* key_table* key_data* reg_* scan_en scan_in*}
set ::east_ports {res_* scan_out*}

# power grid
set ::strap_width 1.6
set ::m9_pitch 10.8
