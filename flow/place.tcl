source flow/setup.tcl
load_stage 4_global_place

# every input meets a buffer first, so that a port never drives logic and hold cells directly
buffer_ports -inputs

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement

# crowded bins
# improve_placement pulls connected cells together, and with the input buffers that buffer_ports lays along
# the west edge it left 10.8 um bins at 56 to 57% of their free room, over the 55% that no region may
# exceed. Cells of a bin above 52% get 2 sites of padding on each side and are legalized again, which
# moves some into the neighbouring bins.
# cells of the bins of about 10 um whose cells take over 52 % of the room that the SRAMs leave, or with
# keepouts set, of the room that the SRAMs' keep-outs leave
proc crowded_cells {keepouts} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bin [ord::microns_to_dbu 10.8]
    set columns [expr {([$core dx] + $bin - 1) / $bin}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {!$keepouts} { lappend macros [$inst getBBox] }
            continue
        }
        set box [$inst getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
        set key [expr {$row * $columns + $column}]
        if {![info exists used($key)]} {
            set used($key) 0.0
            set members($key) {}
        }
        set used($key) [expr {$used($key) + double([$box dx]) * [$box dy]}]
        if {![$inst isFixed]} { lappend members($key) $inst }
    }
    if {$keepouts} {
        foreach blockage [$block getBlockages] { lappend macros [$blockage getBBox] }
    }
    set padded {}
    foreach key [array names used] {
        set x0 [expr {[$core xMin] + ($key % $columns) * $bin}]
        set y0 [expr {[$core yMin] + ($key / $columns) * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach box $macros {
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} { set free [expr {$free - double($dx) * $dy}] }
        }
        if {$free > 0.5 * $bin * $bin && $used($key) / $free > 0.52} {
            lappend padded {*}$members($key)
        }
    }
    return $padded
}

set padded [crowded_cells 0]
puts "place: [llength $padded] cells of crowded bins padded"
if {[llength $padded]} {
    set_placement_padding -instances [get_cells [lmap inst $padded { $inst getName }]] -left 2 -right 2
    detailed_placement
}

# Bins beside an SRAM hold less room than the SRAM alone leaves, because of its keep-out. Where the settings
# give ::pad_keepout_sites, the cells of the bins that are crowded only when measured beside the keep-outs, as
# the floorplan check measures, are padded by that many sites a side and legalized again.
if {[info exists ::pad_keepout_sites]} {
    set by_srams [crowded_cells 0]
    set beside {}
    foreach inst [crowded_cells 1] {
        if {[lsearch -exact $by_srams $inst] < 0} { lappend beside $inst }
    }
    puts "place: [llength $beside] cells of bins crowded beside the keep-outs padded by $::pad_keepout_sites sites"
    if {[llength $beside]} {
        set_placement_padding -instances [get_cells [lmap inst $beside { $inst getName }]] \
            -left $::pad_keepout_sites -right $::pad_keepout_sites
        detailed_placement
    }
}
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > [stage_file 5_place_ends txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} > [stage_file 5_place_paths txt]

report_stages [stage_file 5_place_stages txt]

save_stage 5_place
