source flow/setup.tcl
load_stage 2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::scan_enable_port] getNet]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# every plain flop becomes its scan twin of the same drive and threshold; SI is stitched after placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    # a twin that the kit bans is taken in the next slower threshold of the same footprint
    set twin SDFHx${drive}_ASAP7_75t_$flavour
    if {[is_banned $twin]} { set twin SDFHx${drive}_ASAP7_75t_L }
    if {[is_banned $twin]} { error "scan: no unbanned scan twin for $name" }
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] kept out of scan"
foreach name $kept { puts "scan: kept $name" }

save_stage 3_scan_swap
