source flow/setup.tcl
load_stage 3_scan_swap

set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density $::place_density

# scan chains by location
# Each flop's clock is traced back through buffers, inverters and clock gates to its port. Core flops are cut
# into equal bands from south to north and chained west to east, so each chain runs from its scan_in pin on
# the west edge to its scan_out pin on the east edge.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [dict create $::core_clock_port {} $::register_clock_port {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port [list $inst {*}[centre $inst]]
}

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

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # the RTL ties scan_out low; its driver now buffers the chain's last QN
    set out [port_net "scan_out\[$index\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                odb::dbInst_destroy $driver
                set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
                [$driver findITerm Y] connect $out
                set input [$driver findITerm A]
            } else {
                set tie [$input getNet]
                $input disconnect
            }
            $input connect $previous
        }
    }
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}

# ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
global_connect

global_placement -incremental -timing_driven -routability_driven -density $::place_density

# the bands have done their work; later cells and moves may use any free site
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
detailed_placement

save_stage 4_global_place
write_verilog [stage_file 4_global_place v]
