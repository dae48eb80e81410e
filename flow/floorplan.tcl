source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::design
read_constraints

# core size from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $sram_area) / $::utilization}]

# die width over height is the aspect, so the core takes the margin off both sides
set margin $::core_margin
set a $::die_aspect
set die_height [expr {(2 * $margin * ($a + 1) + sqrt(pow(2 * $margin * ($a + 1), 2) - 4 * $a * (4 * $margin * $margin - $core_area))) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $margin) / $::height_step) * $::height_step}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($::die_aspect * $die_height / $::site_width) * $::site_width}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $::site
source $::platform_dir/openRoad/make_tracks.tcl

# SRAM field
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
        if {![regexp $::bank_pattern [$inst getName] -> bank]} {
            error "floorplan: no bank number in [$inst getName]"
        }
        dict set srams $bank $inst
    }
}
set expected [concat $::north_banks $::south_banks]
if {[lsort -integer [dict keys $srams]] ne [lsort -integer $expected]} {
    error "floorplan: SRAM banks [lsort -integer [dict keys $srams]], expected $expected"
}

set sram [[dict get $srams [lindex $expected 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set field_x [expr {$margin + $::west_band}]
set pair_pitch [expr {2 * $sram_width + $::pin_channel}]
set north_y [expr {$margin + $core_height - $sram_height}]
set south_y $margin

# even slots are mirrored so that their pins face east into the channel, odd slots face west
foreach row [list [list $::north_banks $north_y] [list $::south_banks $south_y]] {
    lassign $row banks y
    set slot 0
    foreach bank $banks {
        set pair [expr {$slot / 2}]
        if {$slot % 2 == 0} {
            set x [expr {$field_x + $pair * $pair_pitch}]
            set orientation MY
        } else {
            set x [expr {$field_x + $pair * $pair_pitch + $sram_width + $::pin_channel}]
            set orientation R0
        }
        set x [expr {round($x / $::site_width) * $::site_width}]
        place_macro -macro_name [[dict get $srams $bank] getName] -location [list $x $y] -orientation $orientation -exact
        [dict get $srams $bank] setPlacementStatus FIRM
        incr slot
    }
}

# rows, taps and keep-outs
tapcell -distance 25 -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::sram_halo -halo_width_y $::sram_halo
foreach bank $expected {
    set inst [dict get $srams $bank]
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $::sram_halo]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# ports on the west and east edges, M4 and M6
set west {}
foreach pattern $::west_ports { lappend west {*}[get_ports $pattern] }
set east {}
foreach pattern $::east_ports { lappend east {*}[get_ports $pattern] }
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $::pin_layers -ver_layers M5 -corner_avoidance [expr {2 * $margin}] \
    -exclude top:* -exclude bottom:*

save_stage 1_floorplan
