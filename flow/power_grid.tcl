source flow/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 offset
# Each net's M9 straps lie one pitch apart with the other net halfway, so a pitch plus a strap width under the
# SRAM width puts a whole VDD and VSS strap across every SRAM. Only a whole strap takes the via stacks of an
# SRAM's supply stripes, and one over a keep-out edge loses those of the rails too. The offset is therefore
# the one, on the site grid, that lays the most whole straps over the SRAMs, with one of each net over every
# SRAM, and the fewest over the edges of their keep-outs.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set clearance 0.048
set best ""
set offsets {}
for {set step 0} {$step * $::site_width < $::m9_pitch} {incr step} { lappend offsets [expr {$step * $::site_width}] }
foreach offset $offsets {
    set fewest 99
    set whole 0
    set partial 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set left [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] + $clearance}]
        set right [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] - $clearance}]
        foreach start [list $offset [expr {$offset + $::m9_pitch / 2}]] {
            set count 0
            set first [expr {int(floor(($left - $::m9_width - $core_x - $start) / $::m9_pitch))}]
            set last [expr {int(ceil(($right + $::m9_width - $core_x - $start) / $::m9_pitch))}]
            for {set k $first} {$k <= $last} {incr k} {
                set low [expr {$core_x + $start + $k * $::m9_pitch - $::m9_width / 2}]
                set high [expr {$low + $::m9_width}]
                if {$low >= $left && $high <= $right} {
                    incr count
                } elseif {$high > $left - $::sram_halo - $clearance && $low < $right + $::sram_halo + $clearance} {
                    incr partial
                }
            }
            set fewest [expr {min($fewest, $count)}]
            incr whole $count
        }
    }
    set each [expr {min($fewest, 1)}]
    if {$best eq "" || $each > $best_each || ($each == $best_each && ($whole > $best_whole || ($whole == $best_whole && $partial < $best_partial)))} {
        set best $offset
        set best_each $each
        set best_whole $whole
        set best_partial $partial
    }
}
if {!$best_each} { error "power grid: no M9 offset puts a whole VDD and VSS strap over every SRAM" }
puts [format "power grid: M9 offset %.3f um, %d whole straps over the SRAMs, %d over their edges" $best $best_whole $best_partial]

# cell rails and M9 straps
# The rails reach the M9 straps through stacked vias. Cuts at 0.08 um keep V6 to the deck's 45 nm spacing,
# and single cuts on M5 to M7 keep M7 under its 640 nm width limit and leave those layers to the signals.
# With pads as wide as 4.3 um straps, global routing overflowed over the SRAM field.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::m9_width -pitch $::m9_pitch -extend_to_boundary \
    -spacing [expr {$::m9_pitch / 2 - $::m9_width}] -offset $best
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.08 -min_width_layers {M5 M6 M7}

# SRAM supply stripes on M4 reach the M9 straps by stacked vias
define_pdn_grid -name sram -macro -cells $::sram_master -halo [lrepeat 4 $::sram_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.08 -min_width_layers {M5 M6 M7}

pdngen -dont_add_pins -failed_via_report [stage_file 2_power_grid_vias rpt]

# M8 straps on the rails
# M9 runs north-south only, so M8 carries the current sideways, from a bank that no bump pad covers to the
# M9 straps under the pads nearby. Each rail has an M8 strap of its own net, joined to M9 through the rail's
# via stacks, so that the nets alternate at the row pitch. As a layer of the generator's grid, M8 took the
# whole field between two straps for a channel that it could not repair (PDN-0179), so the straps are drawn
# here. They stop short of the SRAMs' keep-outs, where the SRAMs' own stacks stand. VDD rails lie on odd row
# edges. They run out to the die's edges, because a rail's stack under an M9 strap that overhangs the core
# edge has an M8 landing beyond it, and a strap that ended at the core edge left a 90 nm step beside the
# next strap 50 nm away (M8.S.5).
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [ord::microns_to_dbu [expr {$::m8_width / 2}]]
set sram_half_width [ord::microns_to_dbu [expr {$::sram_m8_width / 2}]]
set row [ord::microns_to_dbu $::row_height]
set pitch_rows [expr {round($::m8_pitch / $::row_height)}]
if {$pitch_rows % 4 != 2} { error "power grid: M8 pitch of $pitch_rows rows puts VDD and VSS straps on rails of one net" }
set halo [ord::microns_to_dbu $::sram_halo]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set shortest [ord::microns_to_dbu [expr {$::m9_pitch + $::m9_width}]]
set straps 0
foreach {net_name first_row} [list VDD 1 VSS [expr {1 + $pitch_rows / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set edge $first_row} {[$core yMin] + $edge * $row + $half_width <= [$core yMax]} {incr edge $pitch_rows} {
        set y [expr {[$core yMin] + $edge * $row}]
        set spans [list [list [[$block getDieArea] xMin] [[$block getDieArea] xMax]]]
        foreach keep_out $keep_outs {
            lassign $keep_out x0 y0 x1 y1
            if {$y + $half_width <= $y0 || $y - $half_width >= $y1} continue
            set cut {}
            foreach span $spans {
                lassign $span left right
                if {$x0 > $left} { lappend cut [list $left [expr {min($right, $x0)}]] }
                if {$x1 < $right} { lappend cut [list [expr {max($left, $x1)}] $right] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span left right
            if {$right - $left < $shortest} continue
            odb::dbSBox_create $swire $m8 $left [expr {$y - $half_width}] $right [expr {$y + $half_width}] STRIPE
            incr straps
        }
    }
}

# M8 straps over the SRAMs
# The SRAMs draw 3 mW each, and the M9 straps carry none of it sideways to the bumps. Over each SRAM, an M8
# strap lies centred on every supply stripe, where it joins the stripe's own via stacks to M9 and keeps clear
# of the other net's stacks on the stripes beside it. Back-to-back SRAMs share their straps across the gap,
# which holds no rails.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst] }
}
set joined_gap [ord::microns_to_dbu [expr {$::sram_gap + 2 * $::site_width}]]
set spans {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $srams]] {
    set inst [lindex $entry 2]
    set box [$inst getBBox]
    set last [lindex $spans end]
    if {[llength $last] && [[[lindex $last 0] getBBox] yMin] == [$box yMin] && [$box xMin] - [lindex $last 2] <= $joined_gap} {
        lset spans end 2 [$box xMax]
    } else {
        lappend spans [list $inst [$box xMin] [$box xMax]]
    }
}
set sram_straps 0
foreach span $spans {
    lassign $span inst left right
    set master [$inst getMaster]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach net_name {VDD VSS} {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        set index 0
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4" || [incr index] % $::sram_m8_stripes} continue
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set y [expr {[[$inst getBBox] yMin] + ($flipped ? [$master getHeight] - $centre : $centre)}]
                odb::dbSBox_create $swire $m8 $left [expr {$y - $sram_half_width}] $right [expr {$y + $sram_half_width}] STRIPE
                incr sram_straps
            }
        }
    }
}
puts "power grid: $straps M8 straps on the rails, $sram_straps over the SRAMs"

# M9 pins under the bumps
# The block is fed over M9 pins where the chip's supply bumps land, with VDD and VSS alternating along each
# row and the rows staggered. Each bump's pad becomes a pin shape on every M9 strap of its net below it. The
# rows lie at a quarter and three quarters of the height, unless the settings give the chip map's row spacing
# (::bump_row_spacing), which draws every row of that map whose pad lies inside the die.
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set bump_rows {0 1}
if {[info exists ::bump_row_spacing]} {
    set bump_rows {}
    for {set row 0} {$::bump_row_spacing * (1 + 2 * $row) / 2 + $::bump_pad / 2 <= [ord::dbu_to_microns [$die dy]]} {incr row} {
        lappend bump_rows $row
    }
}
set pins 0
foreach net_name {VSS VDD} type {GROUND POWER} first_strap [list $best [expr {$best + $::m9_pitch / 2}]] {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    foreach row $bump_rows {
        if {[info exists ::bump_row_spacing]} {
            set y [expr {$::bump_row_spacing * (1 + 2 * $row) / 2}]
        } else {
            set y [expr {[ord::dbu_to_microns [$die dy]] * (1 + 2 * $row) / 4}]
        }
        for {set bump 1} {$bump * $::bump_pitch + $::bump_pad / 2 < [ord::dbu_to_microns [$die dx]]} {incr bump} {
            if {($bump + $row) % 2 != ($net_name eq "VDD" ? 1 : 0)} continue
            set x [expr {$bump * $::bump_pitch}]
            for {set k -1} {$core_x + $first_strap + $k * $::m9_pitch - $::m9_width / 2 < $x + $::bump_pad / 2} {incr k} {
                set low [expr {max($core_x + $first_strap + $k * $::m9_pitch - $::m9_width / 2, $x - $::bump_pad / 2)}]
                set high [expr {min($core_x + $first_strap + $k * $::m9_pitch + $::m9_width / 2, $x + $::bump_pad / 2)}]
                if {$high - $low < $::m9_width / 4} continue
                odb::dbBox_create $bpin $m9 [ord::microns_to_dbu $low] [ord::microns_to_dbu [expr {$y - $::bump_pad / 2}]] \
                    [ord::microns_to_dbu $high] [ord::microns_to_dbu [expr {$y + $::bump_pad / 2}]]
                incr pins
            }
        }
    }
    $bpin setPlacementStatus FIRM
}
puts "power grid: $pins M9 pin shapes under the bumps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
