source flow/setup.tcl
load_stage 3_scan_swap

set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density $::place_density

# scan chains by location
# Core flops are cut into equal bands from south to north and chained west to east, so each chain runs from
# its scan_in pin on the west edge to its scan_out pin on the east edge. The clock tree step orders them again.
source flow/scan_chains.tcl
set domains [scan_domains]
set chains {}
foreach {port count} [list $::core_clock_port $::core_chains $::register_clock_port $::register_chains] {
    set flops [lsort -integer -index 2 [dict get $domains $port]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lmap flop [lsort -integer -index 1 [lrange $flops $first $last]] { lindex $flop 0 }]
    }
}
stitch_chains $chains
set index 0
foreach chain $chains {
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
remove_idle_cells
global_connect

global_placement -incremental -timing_driven -routability_driven -density $::place_density

# the bands have done their work; later cells and moves may use any free site
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
detailed_placement

save_stage 4_global_place
write_verilog [stage_file 4_global_place v]
