source flow/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails and M9 straps, fed over M9 pins
# The rails reach the M9 straps through stacked vias. Each net's straps lie one pitch apart with the other
# net halfway, so a pitch plus a strap width under the SRAM width puts a whole VDD and VSS strap across it.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::m9_width -pitch $::m9_pitch \
    -spacing [expr {$::m9_pitch / 2 - $::m9_width}] -offset $::m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# SRAM supply stripes on M4 reach the M9 straps by stacked vias
define_pdn_grid -name sram -macro -cells $::sram_master -halo [lrepeat 4 $::sram_halo]
add_pdn_connect -grid sram -layers {M4 M9}

pdngen -failed_via_report [stage_file 2_power_grid_vias rpt]

# M8 straps between the M9 straps
# M8 runs along the rails, which therefore cannot reach it. As a layer of the grid, the generator took the
# whole field between two M8 straps for a channel that it could not repair (PDN-0179); as a grid of its own,
# its M8 to M9 vias fell on the rails' via stacks (cut short and spacing on V8). The straps are therefore
# drawn here. Each lies centred on a rail of its net, so it joins M9 through that rail's via stacks, and is
# narrow enough to pass the other net's stacks on the rails beside it. VDD rails lie on odd row edges. The
# straps stop short of the SRAMs' keep-outs, where the SRAMs' own stacks stand.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [ord::microns_to_dbu [expr {$::m8_width / 2}]]
set row [ord::microns_to_dbu $::row_height]
set pitch_rows [expr {round($::m8_pitch / $::row_height)}]
if {$pitch_rows % 4 != 2} { error "power grid: M8 pitch of $pitch_rows rows puts VDD and VSS straps on rails of one net" }
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $::sram_halo]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set shortest [ord::microns_to_dbu [expr {$::m9_pitch + $::m9_width}]]
set straps 0
foreach {net_name first_row} [list VDD 1 VSS [expr {1 + $pitch_rows / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set edge $first_row} {[$core yMin] + $edge * $row + $half_width <= [$core yMax]} {incr edge $pitch_rows} {
        set y [expr {[$core yMin] + $edge * $row}]
        set spans [list [list [$core xMin] [$core xMax]]]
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
puts "power grid: $straps M8 straps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
