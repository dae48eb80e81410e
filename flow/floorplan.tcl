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

# A configuration that must fit a released outline gives its die, core, SRAM field and pins as
# ::fixed_die, ::fixed_core, ::fixed_field_x, ::fixed_srams and ::fixed_pins; the utilization then
# follows from its synthesis and the floorplan check holds it to the target.
set fixed [info exists ::fixed_die]

# die width over height is the aspect, so the core takes the margin off both sides; of the row counts
# near that height, the one whose width for the area gives the aspect best is taken
if {$fixed} {
    lassign $::fixed_die die_x0 die_y0 die_x1 die_y1
    lassign $::fixed_core core_x0 core_y0 core_x1 core_y1
    set off [expr {max(abs($die_x0), abs($die_y0), abs($core_x0 - $core_y0), abs($core_x0 - ($die_x1 - $core_x1)), abs($core_y0 - ($die_y1 - $core_y1)))}]
    if {$off > 1e-6} {
        error "floorplan: the fixed core $::fixed_core is not centred in the die $::fixed_die"
    }
    set ::core_margin $core_x0
}
set margin $::core_margin
set a $::die_aspect
set ideal [expr {(2 * $margin * ($a + 1) + sqrt(pow(2 * $margin * ($a + 1), 2) - 4 * $a * (4 * $margin * $margin - $core_area))) / (2 * $a) - 2 * $margin}]
set best_error ""
foreach offset {-2 -1 0 1 2} {
    set height [expr {(round($ideal / $::row_height) + $offset) * $::row_height}]
    set width [expr {round($core_area / $height / $::site_width) * $::site_width}]
    set error [expr {abs(($width + 2 * $margin) / ($height + 2 * $margin) - $a)}]
    if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
if {$fixed} {
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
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

proc unit_cells {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

set sram [[dict get $srams [lindex $expected 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set west_cells [unit_cells $::west_units]
set west_band [expr {ceil($::scan_growth * [cell_area $west_cells] / ($::band_density * $core_height) / $::site_width) * $::site_width}]
set field_x [expr {$fixed ? $::fixed_field_x : $margin + $west_band}]
set pair_pitch [expr {2 * $sram_width + $::pin_channel + $::sram_gap}]
set north_y [expr {floor(($margin + $core_height - $sram_height) / $::pin_pitch) * $::pin_pitch}]
set south_y $margin

# even slots are mirrored so that their pins face east into the channel, odd slots face west; an odd slot
# keeps the gap to the next pair after snapping to the site grid
# A value already on the grid stays there, whatever the rounding of its division.
proc snap {x direction} {
    set sites [expr {$x / $::site_width}]
    if {abs($sites - round($sites)) < 1e-6} { set sites [expr {round($sites)}] }
    expr {[tcl::mathfunc::$direction $sites] * $::site_width}
}
foreach row [list [list $::north_banks $north_y] [list $::south_banks $south_y]] {
    lassign $row banks y
    set slot 0
    foreach bank $banks {
        set pair [expr {$slot / 2}]
        set pair_x [snap [expr {$field_x + $pair * $pair_pitch}] ceil]
        if {$slot % 2 == 0} {
            set x $pair_x
            set orientation MY
        } else {
            set next_pair_x [snap [expr {$field_x + ($pair + 1) * $pair_pitch}] ceil]
            set x [expr {min([snap [expr {$pair_x + $sram_width + $::pin_channel}] round], [snap [expr {$next_pair_x - $::sram_gap - $sram_width}] floor])}]
            set orientation R0
        }
        place_macro -macro_name [[dict get $srams $bank] getName] -location [list $x $y] -orientation $orientation -exact
        [dict get $srams $bank] setPlacementStatus FIRM
        incr slot
    }
}

# a released field must come out where it was
if {$fixed} {
    foreach sram $::fixed_srams {
        lassign $sram name x y orientation
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "floorplan: no SRAM $name" }
        lassign [$inst getLocation] placed_x placed_y
        if {$placed_x != [ord::microns_to_dbu $x] || $placed_y != [ord::microns_to_dbu $y] || [$inst getOrient] ne $orientation} {
            error "floorplan: $name at [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] [$inst getOrient], released at $x $y $orientation"
        }
    }
    puts "floorplan: [llength $::fixed_srams] SRAMs where they were released"
}

# bands
# The units of the settings join a band for global placement. The placer closes a band to all other cells,
# so bank slices, key crossbar and top-level logic take the channels of the field. The bands are lifted
# after global placement, so that the clock tree and repairs may use any free site. A band with no units is
# left open to every cell.
# A row of an odd number of banks ends on a lone bank whose channel opens into the east band.
set slots [expr {max([llength $::north_banks], [llength $::south_banks])}]
set pairs [expr {$slots / 2}]
if {$slots % 2} {
    set field_end [expr {$field_x + $pairs * $pair_pitch + $sram_width + $::pin_channel}]
} else {
    set field_end [expr {$field_x + $pairs * $pair_pitch - $::sram_gap}]
}
set middle_y0 [expr {$south_y + $sram_height + $::sram_halo}]
set middle_y1 [expr {$north_y - $::sram_halo}]
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set bands [dict create \
    west [list $::west_units [list $margin $margin $field_x $core_y1]] \
    middle [list $::middle_units [list $field_x $middle_y0 $field_end $middle_y1]] \
    east [list $::east_units [list $field_end $margin $core_x1 $core_y1]]]
dict for {band definition} $bands {
    lassign $definition patterns boxes
    if {![llength $patterns]} continue
    set region [odb::dbRegion_create $block $band]
    set area 0.0
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $band]
    set cells {}
    foreach inst [unit_cells $patterns] {
        if {[[$inst getMaster] isBlock]} continue
        $group addInst $inst
        lappend cells $inst
    }
    puts [format "floorplan: %s band from %.1f to %.1f um, %d cells, %.1f um2, %.0f%% of its area" $band \
        [lindex $boxes 0] [lindex $boxes 2] [llength $cells] [cell_area $cells] [expr {100 * [cell_area $cells] / $area}]]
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
if {$fixed} {
    # every port takes its released shape
    set tech [[ord::get_db] getTech]
    set placed 0
    foreach pin $::fixed_pins {
        lassign $pin name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: no port $name" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength [$block getBTerms]]} {
        error "floorplan: $placed released pins for [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $placed pins where they were released"
} else {
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
    place_pins -hor_layers $::pin_layers -ver_layers M5 -corner_avoidance [expr {2 * $margin}] \
        -exclude top:* -exclude bottom:*
}

# A configuration that sets ::west_even_pitch keeps the placer's order of the west ports but spaces them evenly
# over the whole edge, alternating M4 and M6 on their tracks, so that their input cells spread along it too.
if {!$fixed && [info exists ::west_even_pitch] && $::west_even_pitch} {
    set order {}
    set sizes {}
    foreach name [lsort -unique [lmap port $west { get_full_name $port }]] {
        set bterm [$block findBTerm $name]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend order [list [$box yCenter] [$bterm getName]]
        dict set sizes [[$box getTechLayer] getName] [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    }
    set order [lsort -integer -index 0 $order]
    set low [expr {2 * $margin}]
    set high [expr {$die_height - 2 * $margin}]
    set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
    set count [llength $order]
    set index 0
    foreach entry $order {
        lassign $entry center name
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        lassign [dict get $tracks $layer] offset pitch
        set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
        set y [expr {$offset + round(($target - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [dict get $sizes $layer] \
            -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d west ports at a %.3f um pitch from %.2f to %.2f um" $count \
        [expr {($high - $low) / $count}] $low $high]
}

save_stage 1_floorplan
