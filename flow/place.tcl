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
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 10.8]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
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
puts "place: [llength $padded] cells of crowded bins padded"
if {[llength $padded]} {
    set_placement_padding -instances [get_cells [lmap inst $padded { $inst getName }]] -left 2 -right 2
    detailed_placement
}
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > [stage_file 5_place_ends txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} > [stage_file 5_place_paths txt]

report_stages [stage_file 5_place_stages txt]

save_stage 5_place
